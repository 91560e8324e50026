Trial E11: split passes for the slew repair's detoured nets
============================================================

Inputs: R17's routed database and its extraction (``eco_before.spef`` of trial E10), the first slew round of the
ECO (``flow/eco_slew.tcl``) alone, at 3 threads, with no detailed route after it. Every slew figure here is at SS
on the global-route estimate that the round writes for the session after it (``eco_slew_1_estimate_slow.spef``),
read in a session of its own, so all are estimates; none is from an extraction or from sign-off.

Before: E10's first round, on the same inputs
---------------------------------------------

E10's round left six pins over the limit on its estimate. Five are on nets that the round built, each from one of
its buffers to a single load; the sixth, ``_49686_/A``, is on a net that the round did not change, and E10's
extraction had it within the limit::

    wire17082/A   320.00  687.31  -367.31 (VIOLATED)
    wire16196/A   320.00  466.73  -146.73 (VIOLATED)
    wire17075/A   320.00  404.29   -84.29 (VIOLATED)
    wire17187/A   320.00  398.17   -78.17 (VIOLATED)
    _49686_/A     320.00  353.45   -33.45 (VIOLATED)
    wire17169/A   320.00  345.60   -25.60 (VIOLATED)

On E10's extraction after its detailed route the same five pins read 672.5, 439.7, 374.4, 422.5 and 451.1 ps, so
the estimate finds them before the route.

``net6303`` (``place6303``, BUFx5, at 111.8, 81.4 um, to ``wire17082`` at 199.5, 48.7 um) has a box of 120 um.
Its incremental global route climbs to y 115 um, runs west to x 90 um, comes down on M7 to y 19 um and runs east
along the band below the macros, on M2 and M3 for about 30 um: 337 um in all. Before the round, the same net ran
133 um east to ``place6302`` on about 350 um of guides.

What the resizer does with them
-------------------------------

- The round with its repair repeated after each incremental global route: the second repair found 6 slew
  violations and inserted 1 buffer in 6 nets, the third found 5 and inserted none. The estimate afterwards read the
  same six pins.
- The same with the signal wire model at three times the platform's resistance and capacitance per um for the
  second and third repairs: the same counts, the same six pins.
- The repair's own trace (``set_debug_level RSZ repair_net 3``) on the round's database and estimate: for
  ``place6303/Y`` it lists the two pins and no route segments and makes no change; for the other nets it walks their
  routes and places no buffer.

The split passes
----------------

``flow/eco_split.tcl`` of commit d971b07: after the round's incremental global route, every net on its global
route; each net that the round changed and that has a load pin over the limit gets a BUFx12f at the placeable point
(inside the core, 2.16 um or more from every macro) nearest to half way along its route from the driver to its
worst load, on the loads whose own route runs through that point; the cells are legalised around the held ones and
routed again. Up to three passes::

    eco: slew round 1 split pass 1, 5 changed nets over the limit on their global routes
    eco: split of net6303 at (100.61, 19.09), 169 of 337 um along its route, 1 of 1 loads behind, 688.2 ps
    eco: split of net17099 at (101.75, 20.23), 135 of 266 um along its route, 1 of 1 loads behind, 467.2 ps
    eco: split of net17075 at (110.86, 30.78), 149 of 253 um along its route, 1 of 1 loads behind, 404.9 ps
    eco: split of net17187 at (119.42, 27.93), 117 of 233 um along its route, 1 of 1 loads behind, 398.9 ps
    eco: split of net6388 at (112.58, 30.50), 150 of 230 um along its route, 1 of 1 loads behind, 346.0 ps
    eco: slew round 1 split pass 2, 0 changed nets over the limit on their global routes
    eco: slew round 1, 305 cells added, 531 nets changed and 1128 beside them, 1128 wires removed

The estimate of the round's result reads one pin over the limit, on the net that the round did not change::

    _49686_/A     320.00  353.45   -33.45 (VIOLATED)

A first version took the guide boxes that hold a pin as the route's ends and found no path for ``net6303`` and
``net17187``, whose driver's access point lies just outside the guide box of its cell; the ends are now the boxes
nearest to each pin.

Reading: the split passes take the round's five detoured nets under the limit on their global routes, with five
buffers. Not run: the ECO's detailed route and extraction after the splits, timing, and sign-off; run R18 carries
them.
