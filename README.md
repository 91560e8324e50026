# Cheyenne-IFU

Cheyenne-IFU is the instruction fetch unit of a wide out-of-order server core. Every 1.25 ns cycle it reads a
predicted pair of 32-byte blocks from a 32 KB four-way instruction cache, packs their live instructions into one
eight-slot group and queues it for decode. A two-cycle next-pair loop through a target table of 256 pair
predictions predicts each pair from the one two before. The unit holds 14 SRAM macros, a two-line fill buffer on a
credit-based refill channel, a fetch queue of 16 entries, an APB3 register block, an IEEE 1149.1 TAP and a March
C- MBIST engine, and is implemented flat in ASAP7 as the level `ifu`.

![routed layout of run R20: macros grey, cells by threshold-voltage flavour](runs/r20_route.png)

The strip holds four bank groups of two data macros each, with the tag and target-table macros in the centre column
and the read slices of each group in its channel. The cell band runs along the south edge under the macros, with the
fill unit in the west and the merger, fetch queue and decode ports in the east.

The block is **not signed off**. RTL was frozen at commit 454a89b: the outline derived from its synthesized
area (46,240 cells, 6,747 um2 of cells and 14,085 um2 of macros at 53%) is a die of 351.648 x 117.180 um, 41,206 um2,
with a core of 39,199 um2 at 53.1%. After freeze an RTL change needs a reason from a report, a review or a failing
test. These changes have been made since:

- commit af2e433 resets the predictor's `pair` register, because synthesis folded its hold into the fallback
  increment as (~p & p), which left `refill_req_valid` and `refill_req_id` unknown in the four-state simulation of
  R4's netlists;
- commit e279f87 replaces the read crossbar's central 4:1 multiplexer by two running port buses, one OR stage in each
  bank group's channel, because R9's route carried the far groups' read data west to the centre and the output back
  east (1,115 nets across the centre midline below y 30 um, global route overflow 966; review row R9-1). The bench
  passes 17 of 17 on it.
- commit a86afcc mends five defects, each shown by a bench test that failed before the change (record
  `runs/v1_rtl_defects.rst`): a core reset sets a flag that stays up until the APB side has seen it, and no core
  register takes a request while the flag or its return is up; the synchronizers into `pclk` have no reset, and a
  waiting invalidate-all is dropped with its request; the fill unit judges a credit pulse against the credits held
  at the port in its own cycle; an overdue target-table update takes its edge over a redirect or a miss; and the
  MBIST fail bits are cleared only when the next run takes the macros, not by a core reset.
- commit 8b8a90a keeps `MBIST_STATUS` true across a core reset at any `tck` frequency (record
  `runs/v2_mbist_status.rst`): the fail bits change only at the edge that sets `done`, and the engine sets `done`
  only once the TAP's synchronized `done`, brought back to `clk` by a new synchronizer, reads 0. Before it, the next
  run cleared the fail bits a sweep after a short core reset, so with `tck` at 1 MHz a capture in the TAP's two-edge
  window read `done` with no fail bit for a failing run.

The outline stays as frozen.

The latest full run is R20 (record `runs/r20_full_run.rst`), the first layout of the current RTL (commit 8b8a90a,
with the `MBIST_STATUS` change above). It is `make FLOW_THREADS=12 route` from a clean clone of 8b8a90a beside the
locked limits with an empty build folder, then `make -o build/flow/route.odb FLOW_THREADS=12 signoff` in the same
clone at d08cd60. Two commits changed the route stage's last session while R20 ran. b4cb936 takes the derating off
M6 in the last global route, which had overflowed M6 by 59 over the centre column. d08cd60 leaves at most two
regions over capacity by one track to the detailed router. That session was run again by hand in the clone, and the
sessions before it were unchanged, so R20's route is what a clean `make` of d08cd60 gives. The own checks were run
by `make -o ... own-checks CHECK_STAGE=final`. The sub-make inside `make signoff` had begun to rebuild the route
stage, whose stamp the two commits had changed, and was stopped before it wrote a database.

R20 uses the ECO stage's three changes since R19, each first tried on copies of R19's databases. Registers behind
clock gates are now timed in shift and capture (trial E13: the endpoint of R19's hold miss had no path in the ECO's
sessions). A route that ends with markers routes the marked nets again (trial E14). A marker against a macro's edge
keeps the next route off that stretch of the edge (trials E15 and E16). In R20 the ECO's route ended with no marker,
so the marker pass did not run.

Sign-off of R20 ended "SIGNOFF FAIL ifu (not signed off): 25 passed; failed: routing, slack; open: goals". Routing
and slack failed only on their R19 rows in `signoff/pending`, under which nothing failed (0 markers, 0 shorts, 0 opens;
hold met in every mode and corner), and those rows are now removed. With the new list, `signoff run --only
slack,routing,goals` on R20's final database read slack PASS and routing PASS; goals could not be judged there,
since its figures come from checks that the partial run leaves out. The one miss left is the redirect latency during
a fill write burst (`open: goals`). The figures below are R20's (RTL of 8b8a90a, flow of d08cd60) unless a row names
another run. Every power, drop and timing figure rests on the typical-only SRAM views and is an estimate.

R19 (record `runs/r19_full_run.rst`, RTL of a86afcc) is the run before. It failed on two router markers of
`net7310` and a hold miss of 9.3 ps in shift at FF.

## Targets and results

| target (specification) | measured | run, commit |
| --- | --- | --- |
| one group per cycle on the sustained workload (1000 per 1000 cycles) | 1000 | R20 sign-off, bench `+test=workload` |
| redirect to first group within 8 cycles | 18 edges, from a redirect accepted during two fill write bursts that run back to back (12 with one burst, 6 with no fill); not met, listed in `signoff/pending` | R20 sign-off, bench `+test=workload` |
| 800 MHz, setup at SS 0.63 V 100 C, 40 ps uncertainty, 5% OCV | +5.3 ps in func and capture, +5.6 ps in mbist, +306.2 ps in shift; estimate; met | R20, 8b8a90a |
| hold at SS and FF, 10 ps uncertainty | +3.3 ps at FF, +13.0 ps at TT and +20.5 ps at SS in every mode; estimate; met | R20, 8b8a90a |
| port budgets (redirect, update 600 ps; decode 500 ps; refill 550/450 ps; APB 4 ns; JTAG 8 ns) | in every mode's SDC from the mean clock arrival; sdc, constrained and exceptions pass; the 948 `clk` port registers within 29.5 ps of the mean at SS (limit 62.5 ps) | R20, 8b8a90a |
| four modes: func, shift, capture, mbist | one SDC each; all four timed by sign-off on the routed, extracted layout | R20, 8b8a90a |
| about 50,000 cells | 43,807 at synthesis, 54,464 in the final database (39,860 without buffers and ties); 46,240 at the frozen RTL | R20, 8b8a90a; 454a89b |
| 3:1 outline at 53% starting utilization, fixed at RTL freeze | die 351.648 x 117.180 um (41,206 um2, 3.001:1), core 39,199 um2; 52.64% at the start, 59.02% placed | R20, frozen at 454a89b |
| signal routing on M1 to M7, power from bumps on a 50 um pitch | M2 to M7 signals, 950,985 um; the last global route with no overflow on any layer, two two-dimensional regions over by one track left to the detailed router; detailed route and the ECO's route without a marker; sign-off's routing check: 0 rule violations, 0 shorts, 0 opens | R20, d08cd60 |
| SLVT at most 28% of cells | 6.5% of 54,464 cells | R20, own check |
| hold buffers under 10% of cell area | 5,116 buffers, 373.0 of 8,878.0 um2 of cells, 4.20% | R20, own check |
| 16 chains within 10 flip-flops, lockups at clock changes | 16 chains of 711 scan flip-flops (11,376), 2 lockup latches at the clk and pclk crossings, in clock-leaf order; scan shift passes on every chain of the final netlist (903 shifts) | R20, own checks |
| no control output unknown after reset, four-state, on the final netlist | passes on the final netlist (956 cycles) | R20, own check |
| March C- on 14 macros, per-macro fail bit through the TAP, on the final netlist | passes in sign-off's gate simulation (24 of 24); the own check on the final netlist passes clean, and a stuck bit in one macro of each type sets exactly that macro's fail bit (bits 7, 8 and 13) | R20 |
| static IR drop within 2.4% at the workload power (3% at 1.25 times) | 2.02% on VSS (14.1 mV) and 1.84% on VDD at 66.80 mW, with the bump centres as sources; estimate; met | R20, 8b8a90a |
| clock tree | clock-pin slew 59.2 ps at TT (limit 60 ps), 0 of 11,451 pins over; port-register skew passes in every mode; `clk` mean arrival 380.9 ps at SS; met | R20, 8b8a90a |
| every crossing and asynchronous input with a listed scheme; no unlisted latch | crossings (17 of 17 items) and structure pass on the final netlist | R20 |
| netlist equal to the synthesized one and to the RTL | equiv and rtl pass on the final netlist | R20 |
| bench, coverage, mutants | bench 17 of 17 items; coverage (97.6% lines, 94.4% branches) and mutants (29 of 30, 19 of 20 in control logic) pass, with the survivors listed in `runs/m1_mutants.rst` | R20 sign-off |
| slew, capacitance and port buffers | no pin over the 320 ps slew limit in any mode or corner (worst 314.2 ps at FF), none over the capacitance limit; every port buffered; met | R20, 8b8a90a |
| DRC and LVS clean | DRC passes (no class beyond a stock block's) and LVS passes | R20, 8b8a90a |

## What is closed and what is open

Closed: setup and hold in every mode and corner, routing, slew and capacitance, clocks, IR drop, power, DRC and LVS
of R20, and every own check on its final database; the specification and review table (`doc/`), protocol models of
the refill channel and the fill pipeline (`model/`), the RTL (`rtl/`), the self-checking testbench with its
reference model (`tb/`), the constraints for all four modes (`constraints/`), the flow (`flow/`), the hand-off views
with a read-back each (written and read back inside R20's `make signoff`), and a smallest reproduction of the
timer's wrong worst slack after cell swaps (record `runs/e3_eco_guard.rst`; the ECO decides only from the path
search and a new session).

Open, with a row in `signoff/pending`: the redirect latency, 18 edges against the eight-cycle limit when a redirect
meets fill write bursts (specification, Pipeline).

Weak margins on R20, read and left as they are: setup at SS is +5.3 ps, and the clock-pin slew is 59.2 ps against
its 60 ps limit (R19: +23.3 ps and 41.7 ps).

The release: `signoff run signoff/ifu.toml --release` has not been run on R20. The last release run was on R16's
final database (record `runs/l1_release_run.rst`), of the RTL before a86afcc. The block is not signed off, so no
commit is tagged `v1.0`; the hand-off is R20's final database and views, with the verdict above.

Review row RV2-3 (the logic between the macros, observed through the wrapper bypass registers) stays open: its
stuck-at coverage is not measured. No installed tool measures it; the served package fault-dft reached 82.8% on one
data-macro wrapper alone (run B1) but cannot take the whole netlist in a run's time.

Every known miss is in `signoff/pending`; the mutation survivors and other known weaknesses are in
`runs/m1_mutants.rst`. Every run and its record is listed in `runs/runs.rst`; `runs/flow_notes.rst` gives the run
history behind the flow's settings.

## Building

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Verilator 5, Icarus Verilog 13
and KLayout. The protocol models also need Rumur (Debian package `rumur`).

| command | what it does |
| --- | --- |
| `make ci` | the landing checks: bench, coverage and mutants, four-state simulation, flow through stitching, early sign-off, floorplan and constraint checks |
| `make place` | synthesis, floorplan, power grid, scan-flop swap, placement with a tie cell for each tie load, stitching with a buffer on every data port, and placed timing per mode |
| `make bench` | `signoff run signoff/ifu.toml --only lock,design,bench` |
| `make model` | the two Murphi models, outside CI |
| `make picture` | the placed layout as a PNG, macros in grey and cells by threshold-voltage flavour; `PICTURE_STAGE=final` for the final database |
| `python3 scripts/guide_map.py build/flow/route.guide FILE.png` | occupancy of the global route's guides against the tracks, as a PNG |
| `make grt-report` | timing on the global route, from the database that the route stage writes on the way |
| `scripts/endpoint_slack.tcl`, `scripts/slack_gap.py` | endpoint slacks of a database on its guides or an extracted SPEF, and the gap between two such lists (record K1) |
| `make cts route eco final views` | clock tree with a leaf-buffer copy for each macro clock pin, registers that the tree builder hung on a branch net moved to their nearest leaf, the chains in leaf order and the port registers on leaves near the mean arrival, routing with slew, setup and hold repair on the estimate session's global route and two more rounds of slew repair, each on a global route of the repaired design (the last with no derating on M6, and left to the detailed router with at most two regions over by one track), the ECO (a slew and capacitance repair on the extracted route, threshold-voltage swaps for setup and hold and hold buffers, a detailed route of the nets that lost their wires, with up to two further routes of the nets that its markers name and keep-outs beside the macro edges that they meet, setup and hold swaps on the new route's extraction, clock gates' SE set to 0 for the timer in shift and capture, and up to two further slew rounds, each with its route and swaps), final database with GDS, netlists, parasitics, abstract, chain file and timing views |
| `make eco-swap-check` | the ECO stage on the routed database with a repair that resizes a buffer (`tests/cases/eco_bad_swap.tcl`); passes when the stage stops on the changed outline |
| `make own-checks CHECK_STAGE=final` | the project's own checks (scan shift, four-state netlist run, SLVT share, utilization, chains, hold buffers, clock tree) on the final database; `stitch` is the default stage |
| `make signoff` | everything to GDS, then `signoff run signoff/ifu.toml --record` (figures to `runs/signoff.csv`) and the own checks on the final database |

The test command is `make ci`. `build/` holds every result and is never committed; `make` rebuilds it from the
committed files.
