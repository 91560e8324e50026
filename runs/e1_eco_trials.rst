E1: ECO routing trials on R4's routed database
==============================================

R4's ECO stage read the routed database into a new session, repaired slew, setup and hold, and then ran the
detailed router, which took up every net again and was stopped. Trial E1 took copies of R4's routed database
(commit 9ec444b and 16372cc of the ECO stage) to find which part of that sequence goes wrong. Every trial ran on 4
threads.

Global route in a new session
-----------------------------

An incremental global route in a new session, with the wires of one net destroyed between
``global_route -start_incremental`` and ``-end_incremental``, left the database's 694,763 guides as they were, and
ten sampled nets kept theirs exactly. Reading the route stage's guide file first (``read_guides``) changed the
guides of six of those ten nets and raised the count to 752,626, so that command is not used. The global router is
therefore not the cause.

Detailed route in a new session
-------------------------------

With the wires of 21 nets destroyed and the guides of the other 54,687 nets removed, the router read 239 guides and
ran its first pass at 0 markers through 20% of the block, while its memory grew from 10.6 to 18.8 GB. It then
stopped on a pin of a net that had not been touched::

    [ERROR DRT-1231] Pin u_front.u_bank_group_1.u_ram_hi.bypass\[29\]$_DFF_P_/SI does not have access point

The whole ECO stage with the same guide removal (257 slew buffers, 62 setup endpoints, 783 hold buffers, 1,957
changed nets and 70 nets with router markers, 36,174 guides) ran clean through 20% of the first pass and then
reported 974,870 markers in the next tenth of the block, at 30 GB on 4 threads, much as R4 did with every guide
kept (1,083,312 at 30%)::

    Completing 20% with 0 violations.
    Completing 30% with 974870 violations.
    Completing 40% with 974870 violations.

It was stopped there. The markers come from one part of the block, and their cause was not traced, since the
router's report is written only at the end of a pass.

Decision
--------

The router keeps its own model of the routed block only within the session that routed it, and a second detailed
route there takes only the nets that changed since. The ECO stage therefore runs at the end of the routing session
(commit edf22bc), after the routed database has been written, and the router's own ECO path in a new session is
not used. In run R5 the ECO in the routing session stopped in its first repair on the parasitics state of that
session (EST-0104), before its own detailed route, so whether the router then takes only the changed nets is still
unknown.
