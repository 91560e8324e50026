# Cheyenne-IFU

Cheyenne-IFU is the instruction fetch unit of a wide out-of-order server core. Every 1.25 ns cycle it reads a
predicted pair of 32-byte blocks from a 32 KB four-way instruction cache, packs their live instructions into one
eight-slot group and queues it for decode. A two-cycle next-pair loop through a target table of 256 pair
predictions predicts each pair from the one two before. The unit holds 14 SRAM macros, a two-line fill buffer on a
credit-based refill channel, a fetch queue of 16 entries, an APB3 register block, an IEEE 1149.1 TAP and a March
C- MBIST engine, and is implemented flat in ASAP7 as the level `ifu`.

![routed layout of run R19: macros grey, cells by threshold-voltage flavour](runs/r19_route.png)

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

The latest complete full run is R19 (record `runs/r19_full_run.rst`), the first layout of the RTL mended at a86afcc:
`make signoff` from a clean clone beside the locked limits with an empty build folder, in one pass, flow of a86afcc
(the clone was brought to cc3aa16 during the route stage, which changes only the crossing list and the records).
Sign-off ended "SIGNOFF FAIL ifu (not signed off): 24 passed; failed: routing, slack, electrical; open: goals".
`electrical` failed only on its stale pending row, since no pin is over the slew or capacitance limit, and that row
is now removed. The pending list has a row for each of the three misses (two router markers, one hold miss of 9.3 ps
in shift at FF, and the redirect latency during a fill write burst). A run of sign-off's electrical, slack and
routing checks alone on R19's final database with this list read electrical PASS and slack and routing OPEN. The
figures below are R19's (flow of a86afcc) unless a row names another run. Every power, drop and timing figure rests
on the typical-only SRAM views and is an estimate.

**R19 is not a layout of the current RTL.** Commit 8b8a90a changed the MBIST engine and added a synchronizer (the
`MBIST_STATUS` change above), and no layout of that RTL has been signed off yet. Run R20 (record
`runs/r20_full_run.rst`) is `make route` from a clean clone of 8b8a90a, then `make -o build/flow/route.odb signoff`
in the same clone at d08cd60. The last session of its route stage was run again by hand after b4cb936 and d08cd60
changed it. On R20's stitched database, sign-off's crossings (17 of 17), gate simulation (24 of 24), equiv and rtl
pass. Its detailed route converged with no marker. Its ECO stage was still running when this was written, so R20
has no final database, sign-off or own-check figure here.

Three changes to the ECO stage since R19 were tried on copies of R19's databases, and R20 is the first full run to
use them:
registers behind clock gates are now timed in shift and capture (trial E13: the endpoint of R19's hold miss had no
path in the ECO's sessions), a route that ends with markers routes the marked nets again (trial E14), and a marker
against a macro's edge keeps the next route off that stretch of the edge (trials E15 and E16; E16 routed `net7310`
with no marker).

## Targets and results

| target (specification) | measured | run, commit |
| --- | --- | --- |
| one group per cycle on the sustained workload (1000 per 1000 cycles) | 1000 | R19 sign-off, bench `+test=workload` |
| redirect to first group within 8 cycles | 18 edges, from a redirect accepted during two fill write bursts that run back to back (12 with one burst, 6 with no fill); not met, listed in `signoff/pending` | R19 sign-off, bench `+test=workload` |
| 800 MHz, setup at SS 0.63 V 100 C, 40 ps uncertainty, 5% OCV | +23.3 ps in func, +23.3 ps in capture, +88.5 ps in mbist, +203.6 ps in shift; estimate; met | R19, a86afcc |
| hold at SS and FF, 10 ps uncertainty | +1.3 ps at FF, +13.2 ps at TT and +16.3 ps at SS in func, capture and mbist; in shift -9.3 ps at FF (1 of 35,752 endpoints, `scan_en` to `u_back.u_fetch_queue.gen_entry[15].stored[324]`/SE), +4.7 ps at TT, +16.3 ps at SS; estimate; not met in shift | R19, a86afcc |
| port budgets (redirect, update 600 ps; decode 500 ps; refill 550/450 ps; APB 4 ns; JTAG 8 ns) | in every mode's SDC from the mean clock arrival; sdc, constrained and exceptions pass; the 948 `clk` port registers within 30.9 ps of the mean at SS (limit 62.5 ps) | R19, a86afcc |
| four modes: func, shift, capture, mbist | one SDC each; all four timed by sign-off on the routed, extracted layout | R19, a86afcc |
| about 50,000 cells | 44,083 at synthesis, 53,975 in the final database; 46,240 at the frozen RTL | R19, a86afcc; 454a89b |
| 3:1 outline at 53% starting utilization, fixed at RTL freeze | die 351.648 x 117.180 um (41,206 um2, 3.001:1), core 39,199 um2 at 53.1%; 58.62% placed | R19, frozen at 454a89b |
| signal routing on M1 to M7, power from bumps on a 50 um pitch | M2 to M7 signals, 947,299 um, 791,467 vias; three global routes without overflow; detailed route without a marker; the ECO's route left 2 M2 spacing markers of `net7310` against a macro obstruction, which sign-off's routing check counts; not met | R19, a86afcc |
| SLVT at most 28% of cells | 6.5% of 53,975 cells | R19, own check |
| hold buffers under 10% of cell area | 4,918 buffers, 358.7 of 8,719.4 um2 of cells, 4.11% | R19, own check |
| 16 chains within 10 flip-flops, lockups at clock changes | 16 chains of 710 or 711 scan flip-flops, 2 lockup latches at the clk and pclk crossings, in clock-leaf order; scan shift passes on every chain of the final netlist (903 shifts) | R19, own checks |
| no control output unknown after reset, four-state, on the final netlist | passes on the final netlist (956 cycles) | R19, own check |
| March C- on 14 macros, per-macro fail bit through the TAP, on the final netlist | passes in sign-off's gate simulation (24 of 24); the own check on the final netlist passes clean, and a stuck bit in one macro of each type sets exactly that macro's fail bit (bits 7, 8 and 13) | R19 |
| static IR drop within 2.4% at the workload power (3% at 1.25 times) | 1.99% (13.95 mV) at 66.90 mW, with the bump centres as sources; estimate; met | R19, a86afcc |
| clock tree | clock-pin slew 41.7 ps at TT (limit 60 ps), 0 of 11,449 pins over; port-register skew passes in every mode; `clk` mean arrival 423.4 ps at SS; met | R19, a86afcc |
| every crossing and asynchronous input with a listed scheme; no unlisted latch | crossings (1,334) and structure pass on the final netlist | R19 |
| netlist equal to the synthesized one and to the RTL | equiv and rtl pass on the final netlist | R19 |
| bench, coverage, mutants | bench 17 of 17 items; coverage (97.6% lines, 94.4% branches) and mutants (29 of 30, 19 of 20 in control logic) pass, with the survivors listed in `runs/m1_mutants.rst` | R19 sign-off |
| slew, capacitance and port buffers | no pin over the 320 ps slew limit in any mode or corner (worst 298.2 ps at SS), none over the capacitance limit; every port buffered; met | R19, a86afcc |
| DRC and LVS clean | DRC passes (no class beyond a stock block's) and LVS passes | R19, a86afcc |

## What is closed and what is open

Closed: setup in every mode and corner, hold in func, capture and mbist, slew and capacitance, clocks, IR drop,
power, DRC and LVS of R19, and every own check on its final database; the specification and review table (`doc/`), protocol models of the refill channel and
the fill pipeline (`model/`), the RTL (`rtl/`), the self-checking testbench with its reference model (`tb/`), the
constraints for all four modes (`constraints/`), the flow (`flow/`), the hand-off views with a read-back each
(written and read back inside R19's `make signoff`), and a smallest reproduction of the timer's wrong worst slack
after cell swaps (record `runs/e3_eco_guard.rst`; the ECO decides only from the path search and a new session).

Open, each with a row in `signoff/pending`:

- Routing: 2 M2 spacing markers of `net7310` against the obstruction of `u_front.u_bank_group_0.u_ram_lo.u_macro`,
  left by the ECO's first route after its 64 iterations. No later ECO route ran, since the next slew round found no
  pin over the limit. A route of that net alone (trial E12) stopped on a pin without access point; the ECO's new
  marker pass, with the router kept off that stretch of the macro's edge, routed it with no marker (trial E16).
- Hold in shift at FF: -9.3 ps on one `scan_en` endpoint behind a fetch-queue clock gate. The ECO's own session read
  +5.4 ps there, because it timed no register behind a clock gate in shift and capture; the ECO stage now does
  (trial E13).
- Redirect latency: 18 edges against the eight-cycle limit when a redirect meets fill write bursts (specification,
  Pipeline).

Open without a pending row, since it concerns no signed-off layout: the layout of the current RTL (commit 8b8a90a),
whose run R20 had not reached sign-off when this was written.

The release: `signoff run signoff/ifu.toml --release` has not been run on R19. The last release run was on R16's
final database (record `runs/l1_release_run.rst`), of the RTL before a86afcc. The block is not signed off, so no
commit is tagged `v1.0`; the hand-off is R19's final database and views, with the verdict above.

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
