# Cheyenne-IFU

Cheyenne-IFU is the instruction fetch unit of a wide out-of-order server core. Every 1.25 ns cycle it reads a
predicted pair of 32-byte blocks from a 32 KB four-way instruction cache, packs their live instructions into one
eight-slot group and queues it for decode. A two-cycle next-pair loop through a 512-entry target table predicts each
pair from the one two before. The unit holds 14 SRAM macros, a two-line fill buffer on a credit-based refill channel,
a fetch queue of 16 entries, an APB3 register block, an IEEE 1149.1 TAP and a March C- MBIST engine, and is
implemented flat in ASAP7 as the level `ifu`.

![routed layout with fill, run R4](runs/r4_route.png)

The block is **not signed off**. RTL is frozen at commit 454a89b: the outline derived from its synthesized
area (46,240 cells, 6,747 um2 of cells and 14,085 um2 of macros at 53%) is a die of 351.648 x 117.180 um, 41,206 um2,
with a core of 39,199 um2 at 53.1%. After freeze an RTL change needs a reason from a report, a review or a failing
test. One change has been made since: commit af2e433 resets the predictor's `pair` register, because synthesis
folded its hold into the fallback increment as (~p & p), which left `refill_req_valid` and `refill_req_id` unknown in
the four-state simulation of R4's netlists. The outline stays as frozen. On the changed RTL the bench (17 of 17
runs), coverage and mutation checks pass in `signoff run --only` runs outside a full sign-off.

Run R4 (commit b4c499d) is the first full run to GDS with a sign-off run in all four modes. Its detailed route ran
all 15 passes (0 to 14) and left 110 markers. Its ECO stage did not finish (its detailed route took up every net again and
was stopped), so the final stage ran on the routed database with the ECO's net renaming alone, and the misses that
the ECO would have repaired remain. The figures below come from R4 unless the row names another run. Bench,
coverage, mutation and gate-simulation figures are from R4's sign-off run, which read the RTL before the change
above. Every power, drop and timing figure rests on the typical-only SRAM views and is an estimate.

Run R5 (commit 97907ad) took the changed RTL, the denser power grid of study I1, split clock leaves and the ECO in
the routing session (run E1) through global and detailed routing. Its ECO stopped in its first repair (EST-0104),
and the routed database was lost with it, so R5 has no final database and no sign-off run; the rows below name it
only where it changed the figure.

## Targets and results

| target (specification) | measured | run |
| --- | --- | --- |
| one group per cycle on the sustained workload (1000 per 1000 cycles) | 1000 | R4 sign-off, bench `+test=workload` |
| redirect to first group within 8 cycles | 6 edges | R4 sign-off, bench `+test=workload` |
| 800 MHz, setup at SS 0.63 V 100 C, 40 ps uncertainty, 5% OCV | -89.6 ps in func at SS (55 endpoints, the `ce_in` pin of group 3's high macro), -47.5 ps in mbist; no ECO; estimate; not met | R4 |
| hold at SS and FF, 10 ps uncertainty | -99.7 ps in func at FF (361 endpoints), -53.4 ps in shift at SS (56 endpoints, from `scan_in`); the APB-to-core shift misses of R3 (-225 ps) are repaired; no ECO; estimate; not met | R4 |
| port budgets (redirect, update 600 ps; decode 500 ps; refill 550/450 ps; APB 4 ns; JTAG 8 ns) | in every mode's SDC from the mean clock arrival; sdc, constrained and exceptions pass; 22 of 947 `clk` port registers lie up to 92.7 ps from the mean at SS, against 62.5 ps | R4 |
| four modes: func, shift, capture, mbist | one SDC each; all four timed by sign-off on the routed, extracted layout; setup misses in func, capture and mbist, hold misses in func, shift and capture | R4 |
| about 50,000 cells | 46,240 at synthesis of the frozen RTL and 46,317 after the change, `FQ_DEPTH` 16, the top of its range; 52,959 in R4's final database | R4, R5 |
| 3:1 outline at 53% starting utilization, fixed at RTL freeze | die 351.648 x 117.180 um (41,206 um2, 3.001:1), core 39,199 um2 at 53.1%; 58.0% placed | R4, frozen at 454a89b |
| signal routing on M1 to M7, power from bumps on a 50 um pitch | M2 to M7 signals, M8 and M9 mesh with bump pins on a 50 um checkerboard; global route overflow 447; detailed route 110 markers after pass 14 (R5: overflow 917, 1,230 markers after pass 11); not clean | R4, R5 |
| SLVT at most 28% of cells | 3.7% of 52,959 cells | R4, own check |
| hold buffers under 10% of cell area | 4,474 buffers, 326.2 um2, 3.85% (R5's tree: 5,529 buffers, with the `scan_in` paths now timed) | R4, own check |
| 16 chains within 10 flip-flops, lockups at clock changes | 16 chains of 710 or 711 scan flip-flops, 2 lockup latches, in clock-leaf order; scan shift passes on every chain of the final netlist | R4, own checks |
| no control output unknown after reset, four-state, on the final netlist | R4 fails: `refill_req_valid` and `refill_req_id` unknown from cycle 457, on the stitched and the final netlist; with `pair` reset, R5's stitched netlist passes (956 cycles); no final netlist of the changed RTL checked yet; not met | R4, R5, own check |
| March C- on 14 macros, per-macro fail bit through the TAP, on the final netlist | passes in sign-off's gate simulation of the synthesized and the final netlist (24 of 24) | R4 |
| static IR drop within 2.4% at the workload power (3% at 1.25 times) | 3.38% on VDD and 3.73% on VSS at 67.3 mW (49.4 mW of it in the macros), with the bump centres as sources, worst in the centre channel; estimate; not met | R4 |
| clock tree | `clk` latency 290.8 to 437.6 ps at SS; clock-pin slew up to 343.8 ps at TT on 119 pins, against 60 ps; not met | R4 |
| every crossing and asynchronous input with a listed scheme; no unlisted latch | crossings and structure pass on the final netlist | R4 |
| netlist equal to the synthesized one and to the RTL | equiv and rtl pass on the final netlist | R4 |
| bench, coverage, mutants | bench 17 of 17 items; coverage and mutants pass, with the same 4 survivors as before (listed in `runs/m1_mutants.rst`) | R4 sign-off |
| slew within the 320 ps limit | 850 pins over at SS, worst 802.7 ps; no ECO; not met | R4 |
| DRC and LVS clean | not clean: 45 deck markers in 87 of 432 windows and 12 shorts in LVS, at the router's last markers by the macro pins | R4 |

## What is closed and what is open

Closed: the specification and review table (`doc/`), protocol models of the refill channel and the fill pipeline
(`model/`), the RTL, frozen (`rtl/`), the self-checking testbench with its reference model (`tb/`), the constraints
for all four modes (`constraints/`), and the flow through placement, scan stitching, the clock tree and detailed
routing (`flow/`), with the floorplan that removed the centre-column overflow (study P5, review row R1-1).

Open: the ECO, which now runs at the end of the routing session (a routed block read into a new session was routed
again in full, run E1) and stopped in R5 on the parasitics state of that session, the router markers and the shorts they leave (R5 converged
more slowly than R4), the setup, hold and slew misses that the ECO is to repair, a power grid that meets the drop
limit (R5 has grid D of study I1, not yet read by sign-off), and the four-state simulation of a final netlist of
the changed RTL. Every known miss is in `signoff/pending`; the mutation survivors and other known weaknesses are in
`runs/m1_mutants.rst`. Every run and its record is listed in `runs/runs.rst`.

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
| `make cts route final views` | clock tree with the chains in leaf order, routing with the ECO at the end of its session, final database with GDS, netlists, parasitics, abstract, chain file and timing views |
| `make own-checks CHECK_STAGE=final` | the project's own checks (scan shift, four-state netlist run, SLVT share, utilization, chains, hold buffers, clock tree) on the final database; `stitch` is the default stage |
| `make signoff` | everything to GDS, then `signoff run signoff/ifu.toml --record` (figures to `runs/signoff.csv`) and the own checks on the final database |

The test command is `make ci`. `build/` holds every result and is never committed; `make` rebuilds it from the
committed files.
