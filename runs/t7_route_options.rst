T7: global-route options on R12's tree database
================================================

R12 showed the final global route stretching a 45 um trunk net of the register tree to 340 um of guides, which put
the redirect port's registers 165 ps after the mean arrival at FF and cost 7,430 hold buffers. Three options of the
installed global router were tried against the stage's own setting, each in a session of its own on R12's
``cts.odb`` (commit 7637299) with the route stage's layers and capacity, 30 congestion iterations and timing on the
global-route estimate before any repair. The SRAM views are typical only, so the slack figures are estimates.

==============================================  ==========  ==========  ==========  ==========
measure                                         stage's     critical    CUGR        resistance
                                                setting     nets 10%                aware
==============================================  ==========  ==========  ==========  ==========
overflow                                        0           0           44,568      0
wire (um)                                       1,089,094   1,089,094   1,198,360   1,069,546
run time (min, 3 or 4 threads)                  14.4        15.2        0.5         20.8
setup, worst (ps)                               -238.0      -238.0      -662.3      -7.2
setup, total (ps)                               -12,419     -12,419     -41,637     -7.2
hold, worst (ps)                                -123.9      -123.9      -59.8       -17.0
hold endpoints under 5 ps at FF                 1,404       1,404       1,258       499
setup endpoints under 120 ps at SS              1,056       1,056       1,130       177
wire on ``clknet_0_clock_root10521_regs`` (ps)  105.0       105.0       7.3         5.9
==============================================  ==========  ==========  ==========  ==========

``-critical_nets_percentage 10`` gave the same route to the last figure. ``-use_cugr`` kept the trunk short but
left 44,568 overflow. ``-resistance_aware`` ended without overflow after the same 14 congestion iterations, with 2%
less wire, more of it on M6 and M7 (40.1% and 14.7% of their tracks, against 38.4% and 12.4%) and less on M2 to M5::

    Total          5233537       1615240           30.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1069546 um
    [INFO GRT-0303] Global routing runtime = 00:20:46

Its guide map shows the channels and the band under the macros as full as before, without the overflow:

.. image:: t7_guides.png

Both of the route stage's global routes are now resistance-aware (commit 92245e8). Not checked here: how the
option's routes fare in detailed routing and extraction, which run R13 shows. A fourth trial, the clock nets routed
alone and detail-routed ahead of the other nets so that the global router treats their wires as fixed, was stopped
during its first detailed-route pass once the option above had removed the detour.
