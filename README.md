# Cheyenne-IFU

Cheyenne-IFU is the instruction fetch unit of a wide out-of-order server core. Every 1.25 ns cycle it reads a
predicted pair of 32-byte blocks from a 32 KB four-way instruction cache, packs their live instructions into one
eight-slot group and queues it for decode. A two-cycle next-pair loop through a 512-entry target table predicts each
pair from the one two before. The unit holds 14 SRAM macros, a two-line fill buffer on a credit-based refill channel,
a fetch queue of 16 entries, an APB3 register block, an IEEE 1149.1 TAP and a March C- MBIST engine, and is
implemented flat in ASAP7 as the level `ifu`.

![placed layout, run P4](runs/p4_place.png)

The block is **not signed off**. It has been taken through global placement and scan stitching. A first clock tree
and route (run R1) stopped in detailed routing, because the centre macro column overflows, so no GDS exists yet and
sign-off in the four modes is open. The physical figures below come from commit dfe29fa (run P4,
whose synthesis equals P3's) and the bench and mutation figures from commit 9e5bb56, as each row names.

## Targets and results

| target (specification) | measured | run |
| --- | --- | --- |
| one group per cycle on the sustained workload (1000 per 1000 cycles) | 1000 | bench `+test=workload`, commit 9e5bb56 |
| redirect to first group within 8 cycles | 6 edges | bench `+test=workload`, commit 9e5bb56 |
| 800 MHz, setup at SS 0.63 V 100 C, 40 ps uncertainty, 5% OCV | met after placement in all four modes (worst clk path +172.8 ps), ideal clocks, estimate | P4 |
| hold at SS and FF, 10 ps uncertainty | -51.2 ps at FF after tree repair, placement parasitics; not met | R1 |
| port budgets (redirect, update 600 ps; decode 500 ps; refill 550/450 ps; APB 4 ns; JTAG 8 ns) | in every mode's SDC from the mean clock arrival; met after placement; early sign-off passes | P4 |
| four modes: func, shift, capture, mbist | one SDC each; placed timing met in each | P4 |
| about 50,000 cells | 45,155 at synthesis with `FQ_DEPTH` 16, the top of its range; planned size corrected to the measured one | P3, S1 |
| 3:1 outline at 53% starting utilization | die 351.648 x 117.180 um (3.001:1), core 39,199 um2 at 53.0% | P4 |
| SLVT at most 28% of cells | 10.5% at synthesis, 4.1% after the tree | P3, R1 |
| hold buffers under 10% of cell area | 13,797 buffers, 1,006 um2, 11.0% after the tree; not met | R1 |
| 16 chains within 10 flip-flops, lockups at clock changes | 16 chains of 710 or 711 scan flip-flops, 2 lockup latches; scan shift simulation passes on every chain of the stitched netlist | P4 |
| March C- on 14 macros, per-macro fail bit through the TAP, on the final netlist | passes on RTL and in gate simulation of the synthesized and the placed, stitched netlist (four starts each); a planted fault sets exactly its bit; the routed netlist is not yet simulated | bench `+test=jtag`, `+test=fault`, G2 |
| static IR drop within 2.4% at the workload power | not run | open |
| every crossing and asynchronous input with a listed scheme; no unlisted latch | crossings and structure pass on the stitched database | P4 |
| netlist equal to the synthesized one and to the RTL | equiv and rtl pass on the stitched netlist, in functional mode | P4 |
| bench, coverage, mutants | 12 runs pass; 97.6% of lines and 94.3% of branches; mutants 27 of 30 and 19 of 20 | M2, C1 |

## What is closed and what is open

Closed: the specification and review table (`doc/`), protocol models of the refill channel and the fill pipeline
(`model/`), the full RTL (`rtl/`), the self-checking testbench with its reference model (`tb/`), the constraints for
all four modes (`constraints/`), and the flow through global placement and scan stitching (`flow/`).

Open: a floorplan that gives the centre column room for the wires that cross it, a clock tree with less spread,
routing, ECO, GDS and the hand-off views; sign-off in every mode; the scan shift simulation and the other own checks
on the final netlist; RTL freeze. The mutation survivors and other known weaknesses are in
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
| `make cts route eco final views` | clock tree, routing, ECO, final database with GDS, netlists and views (not yet run to the end) |
| `make scan-shift vt-share utilization hold-buffers clock-tree` | the project's own checks on the stitched or clock-tree database |
| `make signoff` | everything to GDS, then `signoff run signoff/ifu.toml` |

The test command is `make ci`. `build/` holds every result and is never committed; `make` rebuilds it from the
committed files.
