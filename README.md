# Cheyenne-IFU

Cheyenne-IFU is the instruction fetch unit of a wide out-of-order server core. Every 1.25 ns cycle it reads a
predicted pair of 32-byte blocks from a 32 KB four-way instruction cache, packs their live instructions into one
eight-slot group and queues it for decode. A two-cycle next-pair loop through a 512-entry target table predicts each
pair from the one two before. The unit holds 14 SRAM macros, a two-line fill buffer on a credit-based refill channel,
a fetch queue of 16 entries, an APB3 register block, an IEEE 1149.1 TAP and a March C- MBIST engine, and is
implemented flat in ASAP7 as the level `ifu`.

![routed layout with fill, run R6](runs/r6_route.png)

The block is **not signed off**. RTL is frozen at commit 454a89b: the outline derived from its synthesized
area (46,240 cells, 6,747 um2 of cells and 14,085 um2 of macros at 53%) is a die of 351.648 x 117.180 um, 41,206 um2,
with a core of 39,199 um2 at 53.1%. After freeze an RTL change needs a reason from a report, a review or a failing
test. One change has been made since: commit af2e433 resets the predictor's `pair` register, because synthesis
folded its hold into the fallback increment as (~p & p), which left `refill_req_valid` and `refill_req_id` unknown in
the four-state simulation of R4's netlists. The outline stays as frozen. On the changed RTL the bench (17 of 17
runs), coverage and mutation checks pass in R6's sign-off run, and the four-state simulation of R6's final netlist
passes.

Run R6 (commit 4f2709a) is the first full run of the changed RTL to GDS with a sign-off run in all four modes.
Its ECO ran its repairs in the routing session, but its route took up every net again and was stopped by the kernel
for memory in its first pass, so the final stage ran on the routed database with the ECO's net renaming alone (as
in R4), and the misses that the ECO's repairs addressed remain in the final database. The figures below come from R6 (record `runs/r6_full_run.rst`)
unless the row names another run; R4 (commit b4c499d) is the run of the frozen RTL. Every power, drop and timing
figure rests on the typical-only SRAM views and is an estimate.

## Targets and results

| target (specification) | measured | run |
| --- | --- | --- |
| one group per cycle on the sustained workload (1000 per 1000 cycles) | 1000 | R6 sign-off, bench `+test=workload` |
| redirect to first group within 8 cycles | 6 edges | R6 sign-off, bench `+test=workload` |
| 800 MHz, setup at SS 0.63 V 100 C, 40 ps uncertainty, 5% OCV | -159.5 ps in func at SS (305 endpoints, into the bypass registers of group 3 and the target table), -155.3 ps in capture, -130.5 ps in mbist; no ECO; estimate; not met (R4: -89.6 ps) | R6 |
| hold at SS and FF, 10 ps uncertainty | -27.2 ps in func at FF (277 endpoints), -32.3 ps in shift at SS (8 endpoints, from `scan_en`); no ECO; estimate; not met (R4: -99.7 ps) | R6 |
| port budgets (redirect, update 600 ps; decode 500 ps; refill 550/450 ps; APB 4 ns; JTAG 8 ns) | in every mode's SDC from the mean clock arrival; sdc, constrained and exceptions pass; 47 of 947 `clk` port registers lie up to 87.2 ps from the mean at SS, against 62.5 ps | R6 |
| four modes: func, shift, capture, mbist | one SDC each; all four timed by sign-off on the routed, extracted layout; setup misses in func, capture and mbist, hold misses in func, shift and capture | R6 |
| about 50,000 cells | 46,240 at synthesis of the frozen RTL and 46,317 after the change, `FQ_DEPTH` 16, the top of its range; 53,411 in R6's final database | R4, R6 |
| 3:1 outline at 53% starting utilization, fixed at RTL freeze | die 351.648 x 117.180 um (41,206 um2, 3.001:1), core 39,199 um2 at 53.1%; 57.96% placed | R6, frozen at 454a89b |
| signal routing on M1 to M7, power from bumps on a 50 um pitch | M2 to M7 signals, M8 and M9 mesh with bump pins on a 50 um checkerboard; global route overflow 909 (R4: 447), most of it in the band below the centre macro column; detailed route 1,073 markers after pass 8; not clean | R6 |
| SLVT at most 28% of cells | 3.7% of 53,411 cells | R6, own check |
| hold buffers under 10% of cell area | 4,944 buffers, 360.5 um2, 4.26% | R6, own check |
| 16 chains within 10 flip-flops, lockups at clock changes | 16 chains of 710 or 711 scan flip-flops, 4 lockup latches, in clock-leaf order; scan shift passes on every chain of the final netlist | R6, own checks |
| no control output unknown after reset, four-state, on the final netlist | passes on R6's final netlist (956 cycles); R4's netlists of the frozen RTL failed at cycle 457 | R6, own check |
| March C- on 14 macros, per-macro fail bit through the TAP, on the final netlist | passes in sign-off's gate simulation of the synthesized and the final netlist (24 of 24) | R6 |
| static IR drop within 2.4% at the workload power (3% at 1.25 times) | 2.28% on VDD and 2.31% on VSS at 67.1 mW (49.3 mW of it in the macros), with the bump centres as sources; estimate; met, but on M7 straps of 1.088 um that break M7's 0.64 um maximum width (M7.W.2), so the grid must change | R6 |
| clock tree | `clk` latency 288.4 to 432.7 ps at SS (placement estimate); clock-pin slew up to 129.3 ps at TT on 70 pins, against 60 ps; not met | R6 |
| every crossing and asynchronous input with a listed scheme; no unlisted latch | crossings and structure pass on the final netlist | R6 |
| netlist equal to the synthesized one and to the RTL | equiv and rtl pass on the final netlist | R6 |
| bench, coverage, mutants | bench 17 of 17 items; coverage and mutants pass, with the same 4 survivors as before (listed in `runs/m1_mutants.rst`) | R6 sign-off |
| slew within the 320 ps limit | 1,005 pins over at SS, worst 1,017 ps; no ECO; not met | R6 |
| DRC and LVS clean | not clean: M4 rules at the router's last markers by the macro pins, M7.W.2 on the grid's M7 straps, and 123 shorts in LVS | R6 |

## What is closed and what is open

Closed: the specification and review table (`doc/`), protocol models of the refill channel and the fill pipeline
(`model/`), the RTL, frozen (`rtl/`), the self-checking testbench with its reference model (`tb/`), the constraints
for all four modes (`constraints/`), and the flow through placement, scan stitching, the clock tree and detailed
routing (`flow/`), with the floorplan that removed the centre-column overflow (study P5, review row R1-1).

Open: the ECO, whose repairs now run in the routing session but whose detailed route takes up every net again
there as in a new session (runs E1, R6), the router markers and the shorts they leave, the placement below the
centre macro column that doubled global-route overflow after the RTL change (runs T1, T2), the setup, hold and
slew misses that the ECO is to repair, clock-pin slew and port-register skew, and a power grid that meets the drop
limit with legal M7 straps. Every known miss is in `signoff/pending`; the mutation survivors and other known
weaknesses are in `runs/m1_mutants.rst`. Every run and its record is listed in `runs/runs.rst`.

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
