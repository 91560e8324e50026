# Cheyenne-IFU

Cheyenne-IFU is the instruction fetch unit of a wide out-of-order server core. Every 1.25 ns cycle it reads a
predicted pair of 32-byte blocks from a 32 KB four-way instruction cache, packs their live instructions into one
eight-slot group and queues it for decode. A two-cycle next-pair loop through a 512-entry target table predicts each
pair from the one two before. The unit holds 14 SRAM macros, a two-line fill buffer on a credit-based refill channel,
a fetch queue of 16 entries, an APB3 register block, an IEEE 1149.1 TAP and a March C- MBIST engine, and is
implemented flat in ASAP7 as the level `ifu`.

![routed layout with fill, run R3](runs/r3_route.png)

The block is **not signed off**. RTL is frozen at commit 454a89b: the outline derived from its synthesized
area (46,240 cells, 6,747 um2 of cells and 14,085 um2 of macros at 53%) is a die of 351.648 x 117.180 um, 41,206 um2,
with a core of 39,199 um2 at 53.1%. After freeze an RTL change needs a reason from a report, a review or a failing
test.

The flow runs from synthesis to GDS, but no clean route exists yet. Run R2 (commit 8e0d79f) took the new
floorplan through the clock tree and detailed routing, which was still clearing about 10% of its markers a pass
after nine passes (670 left) when it was stopped. Run R3 (commit 2f12dd0, with its detailed route cut to two
passes from a scratch copy of the route stage) streamed a GDS from a route that still carries 8,048 markers,
so that timing, power and IR could be read on routed wires; its figures are estimates. Bench, mutation and
coverage figures come from commit 8e0d79f (CI dry run), the placement figures from study P5 and the tree figures
from R3, as each row names.

## Targets and results

| target (specification) | measured | run |
| --- | --- | --- |
| one group per cycle on the sustained workload (1000 per 1000 cycles) | 1000 | bench `+test=workload`, commit 8e0d79f |
| redirect to first group within 8 cycles | 6 edges | bench `+test=workload`, commit 8e0d79f |
| 800 MHz, setup at SS 0.63 V 100 C, 40 ps uncertainty, 5% OCV | -57.5 ps in func at SS (32 endpoints) on R3's extracted short route, before any ECO; estimate; not met | R3 |
| hold at SS and FF, 10 ps uncertainty | -57.0 ps in func at FF (293 endpoints), -225.0 ps in shift at SS (214 endpoints, APB request registers into the core registers); estimate; not met | R3 |
| port budgets (redirect, update 600 ps; decode 500 ps; refill 550/450 ps; APB 4 ns; JTAG 8 ns) | in every mode's SDC from the mean clock arrival; early sign-off passes on the stitched database | CI, commit 8e0d79f |
| four modes: func, shift, capture, mbist | one SDC each; all four timed by sign-off on the extracted short route; setup misses in func, capture and mbist, hold misses in func, shift and capture | R3 |
| about 50,000 cells | 46,240 at synthesis of the frozen RTL, `FQ_DEPTH` 16, the top of its range; planned size corrected to the measured one | R2 |
| 3:1 outline at 53% starting utilization, fixed at RTL freeze | die 351.648 x 117.180 um (41,206 um2, 3.001:1), core 39,199 um2 at 53.1% | R2, frozen at 454a89b |
| signal routing on M1 to M7, power from bumps on a 50 um pitch | M2 to M7 signals, M8 and M9 mesh with bump pins on a 50 um checkerboard; global route overflow 553 (R2) against 10,972 in R1; detailed route not yet clean (670 markers after 9 passes in R2) | R3 |
| SLVT at most 28% of cells | 3.7% of 52,078 cells after the tree | R3 |
| hold buffers under 10% of cell area | 3,593 buffers, 261.9 um2, 3.11% after the tree | R3 |
| 16 chains within 10 flip-flops, lockups at clock changes | 16 chains of 710 or 711 scan flip-flops, 2 lockup latches, in clock-leaf order after the tree; scan shift passes on every chain of the tree netlist | R2 |
| March C- on 14 macros, per-macro fail bit through the TAP, on the final netlist | passes in sign-off's gate simulation of the synthesized and the tree netlist (24 of 24); the routed netlist is not yet simulated | R2 |
| static IR drop within 2.4% at the workload power (3% at 1.25 times) | 4.21% on VDD and 4.63% on VSS at the workload power, with the bump centres as sources, worst in the centre channel; estimate; not met | R3 |
| every crossing and asynchronous input with a listed scheme; no unlisted latch | crossings and structure pass on the tree netlist | R2 |
| netlist equal to the synthesized one and to the RTL | equiv and rtl pass on the tree netlist | R2 |
| bench, coverage, mutants | 12 runs pass; coverage and mutants pass (4 survivors, listed in `runs/m1_mutants.rst`) | CI dry run, commit 8e0d79f |
| DRC and LVS clean | not clean: R3's GDS carries the short route's 8,048 markers and 501 shorts in LVS | R3 |

## What is closed and what is open

Closed: the specification and review table (`doc/`), protocol models of the refill channel and the fill pipeline
(`model/`), the RTL, frozen (`rtl/`), the self-checking testbench with its reference model (`tb/`), the constraints
for all four modes (`constraints/`), and the flow through placement, scan stitching and the clock tree (`flow/`),
with the floorplan that removed the centre-column overflow (study P5, review row R1-1).

Open: a clean detailed route (the router's late passes and the ECO stage's marker rounds have not run to the end on
one database), the ECO and final stages on a clean route, `make signoff` from a clean checkout with a full sign-off
run in all four modes, and the own checks on the final netlist. Every known miss is in `signoff/pending`; the
mutation survivors and other known weaknesses are in `runs/m1_mutants.rst`. Every run and its record is listed in
`runs/runs.rst`.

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
| `make cts route eco final views` | clock tree with the chains in leaf order, routing, ECO, final database with GDS, netlists, parasitics, abstract, chain file and timing views |
| `make own-checks CHECK_STAGE=final` | the project's own checks (scan shift, four-state netlist run, SLVT share, utilization, chains, hold buffers, clock tree) on the final database; `stitch` is the default stage |
| `make signoff` | everything to GDS, then `signoff run signoff/ifu.toml` and the own checks on the final database |

The test command is `make ci`. `build/` holds every result and is never committed; `make` rebuilds it from the
committed files.
