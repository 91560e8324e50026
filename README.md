# Cheyenne-IFU

Cheyenne-IFU is the instruction fetch unit of a wide out-of-order server core. Every 1.25 ns cycle it reads a
predicted pair of 32-byte blocks from a 32 KB four-way instruction cache, packs their live instructions into one
eight-slot group and queues it for decode. A two-cycle next-pair loop through a 512-entry target table predicts each
pair from the one two before. The unit holds 14 SRAM macros, a two-line fill buffer on a credit-based refill channel,
a fetch queue of 16 entries, an APB3 register block, an IEEE 1149.1 TAP and a March C- MBIST engine, and is
implemented flat in ASAP7 as the level `ifu`.

![routed layout with fill, run R7b](runs/r7_route.png)

The block is **not signed off**. RTL is frozen at commit 454a89b: the outline derived from its synthesized
area (46,240 cells, 6,747 um2 of cells and 14,085 um2 of macros at 53%) is a die of 351.648 x 117.180 um, 41,206 um2,
with a core of 39,199 um2 at 53.1%. After freeze an RTL change needs a reason from a report, a review or a failing
test. One change has been made since: commit af2e433 resets the predictor's `pair` register, because synthesis
folded its hold into the fallback increment as (~p & p), which left `refill_req_valid` and `refill_req_id` unknown in
the four-state simulation of R4's netlists. The outline stays as frozen. On the changed RTL the bench (17 of 17
runs), coverage and mutation checks pass in R6's sign-off run, and the four-state simulation of R6's final netlist
passes.

Run R7 (commit c3b286b to the routed database, the ECO stage of commit 551167a) took the changed RTL to GDS with
the repairs moved before detailed routing, an ECO made only of threshold-voltage swaps, and M7 straps within the
deck's width, and ran sign-off in all four modes from `make signoff`. Its ECO session wrote its database after the
extractor had rewritten every net's wires, so run R7b took R7's routed database through the fixed ECO (commit
2e6bbb1, extraction in a session of its own), the final stage and sign-off again, by hand: "SIGNOFF OPEN ifu (not
signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical". The own checks were run directly on
both final databases. The figures below come from R7 and R7b (record `runs/r7_full_run.rst`; timing, power, drop
and cell figures are the same in both) unless the row names another run; R4 (commit b4c499d) is the run of the
frozen RTL. Every power, drop and timing figure rests on the typical-only SRAM views and is an estimate.

## Targets and results

| target (specification) | measured | run |
| --- | --- | --- |
| one group per cycle on the sustained workload (1000 per 1000 cycles) | 1000 | R7 sign-off, bench `+test=workload` |
| redirect to first group within 8 cycles | 6 edges | R7 sign-off, bench `+test=workload` |
| 800 MHz, setup at SS 0.63 V 100 C, 40 ps uncertainty, 5% OCV | -102.8 ps in func at SS (70 endpoints, into the address pins of group 3's high macro) and in capture (64), mbist met; after the ECO's 414 swaps (-357.7 ps before them); estimate; not met (R6: -159.5 ps) | R7 |
| hold at SS and FF, 10 ps uncertainty | -34.6 ps in func at FF (332 endpoints), -47.7 ps in shift at SS (15, from `scan_in[6]`), -31.1 ps in mbist at FF; estimate; not met (R6: -27.2 ps) | R7 |
| port budgets (redirect, update 600 ps; decode 500 ps; refill 550/450 ps; APB 4 ns; JTAG 8 ns) | in every mode's SDC from the mean clock arrival; sdc, constrained and exceptions pass; 63 of 947 `clk` port registers lie up to 99.1 ps from the mean at SS, against 62.5 ps | R7 |
| four modes: func, shift, capture, mbist | one SDC each; all four timed by sign-off on the routed, extracted layout; setup misses in func and capture, hold misses in every mode | R7 |
| about 50,000 cells | 46,240 at synthesis of the frozen RTL and 46,317 after the change, `FQ_DEPTH` 16, the top of its range; 54,574 in R7's final database | R4, R7 |
| 3:1 outline at 53% starting utilization, fixed at RTL freeze | die 351.648 x 117.180 um (41,206 um2, 3.001:1), core 39,199 um2 at 53.1%; 58.20% placed | R7, frozen at 454a89b |
| signal routing on M1 to M7, power from bumps on a 50 um pitch | M2 to M7 signals, M8 and M9 mesh with bump pins on a 50 um checkerboard; global route overflow 788 after the repairs (R6: 909); the router left 958 markers after pass 6, 944 in sign-off's count, by the macro pins; not clean | R7, R7b |
| SLVT at most 28% of cells | 4.4% of 54,574 cells | R7, own check |
| hold buffers under 10% of cell area | 5,948 buffers, 430.4 um2, 5.03% | R7, own check |
| 16 chains within 10 flip-flops, lockups at clock changes | 16 chains of 710 or 711 scan flip-flops, 4 lockup latches, in clock-leaf order; scan shift passes on every chain of the final netlist | R7, own checks |
| no control output unknown after reset, four-state, on the final netlist | passes on R7's final netlist (956 cycles) | R7, own check |
| March C- on 14 macros, per-macro fail bit through the TAP, on the final netlist | passes in sign-off's gate simulation of the synthesized and the final netlist (24 of 24) | R7 |
| static IR drop within 2.4% at the workload power (3% at 1.25 times) | 2.23% on VDD and 2.14% on VSS at 67.3 mW (49.4 mW of it in the macros), with the bump centres as sources, on M7 straps of 0.576 um every 5.4 um, within M7's width rule; estimate; met | R7 |
| clock tree | `clk` latency 315.7 to 458.4 ps at SS (placement estimate); clock-pin slew up to 103.3 ps at TT on 57 pins (worst `u_core_reset.sync_stage2`), against 60 ps; not met | R7 |
| every crossing and asynchronous input with a listed scheme; no unlisted latch | crossings and structure pass on the final netlist | R7 |
| netlist equal to the synthesized one and to the RTL | equiv and rtl pass on the final netlist | R7 |
| bench, coverage, mutants | bench 17 of 17 items; coverage (97.6% of lines, 94.3% of branches) and mutants pass, with the same 4 survivors as before (listed in `runs/m1_mutants.rst`) | R7 sign-off |
| slew within the 320 ps limit | 586 pins over at SS, worst 844.7 ps; 63 pins over the capacitance limit (hold buffers placed as wire repeaters by slew repair, now barred); 67 input ports with no buffer before their logic; not met (R6: 1,005 pins, 100 ports) | R7 |
| DRC and LVS clean | not clean: M4 and V4 to V6 spacing rules at the router's markers by the macro pins (M4 may not bend 66, M4.S.1 40, M4.S.2 28 and others), 112 shorts in LVS; no M7.W.2 marker on the new M7 straps (R6: 61) | R7b |

## What is closed and what is open

Closed: the specification and review table (`doc/`), protocol models of the refill channel and the fill pipeline
(`model/`), the RTL, frozen (`rtl/`), the self-checking testbench with its reference model (`tb/`), the constraints
for all four modes (`constraints/`), and the flow through placement, scan stitching, the clock tree and detailed
routing (`flow/`), with the floorplan that removed the centre-column overflow (study P5, review row R1-1).

Open: a full make run with the ECO's extraction in its own session and the hold buffers barred from slew repair
(commits 2e6bbb1 and 551167a; run R8 with the latter was stopped for memory in detailed routing), the router markers by the
macro pins and the shorts they leave, the setup, hold and slew misses, buffers on the input ports, clock-pin slew
and port-register skew, and a run of `make signoff` from a clean checkout in one piece. Every known miss is in
`signoff/pending`; the mutation survivors and other known weaknesses are in `runs/m1_mutants.rst`. Every run and its
record is listed in `runs/runs.rst`.

## Building

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Verilator 5, Icarus Verilog 13
and KLayout. The protocol models also need Rumur (Debian package `rumur`).

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: bench, coverage and mutants, four-state simulation, flow through stitching, early sign-off, floorplan and constraint checks |
| `make place` | synthesis, floorplan, power grid, scan-flop swap, placement, stitching and placed timing per mode |
| `make bench` | `signoff run signoff/ifu.toml --only lock,design,bench` |
| `make model` | the two Murphi models, outside CI |
| `make picture` | the placed layout as a PNG |
| `make grt-report` | timing on the global route, from the database that the route stage writes on the way |
| `make cts route eco final views` | clock tree with the chains in leaf order and the port registers on leaves near the mean arrival, routing with slew, setup and hold repair on the global route, the ECO (threshold-voltage swaps on the extracted route, no wire changed), final database with GDS, netlists, parasitics, abstract, chain file and timing views |
| `make eco-swap-check` | the ECO stage on the routed database with a repair that resizes a buffer (`tests/cases/eco_bad_swap.tcl`); passes when the stage stops on the changed outline |
| `make own-checks CHECK_STAGE=final` | the project's own checks (scan shift, four-state netlist run, SLVT share, utilization, chains, hold buffers, clock tree) on the final database; `stitch` is the default stage |
| `make signoff` | everything to GDS, then `signoff run signoff/ifu.toml --record` (figures to `runs/signoff.csv`) and the own checks on the final database |

The test command is `make ci`. `build/` holds every result and is never committed; `make` rebuilds it from the
committed files.
