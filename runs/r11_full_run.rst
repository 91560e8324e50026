Run R11: make signoff on the running read buses
==============================================

Commit 7ba0364, ``make FLOW_THREADS=12 signoff`` in a clean clone beside the locked limits, build folder under
/var/cache, started on a new machine with an empty build. Commit 886fc72, which changes only the ECO's detailed route
(``flow/eco_route.tcl``, the router now runs to convergence), was pulled into the clone during the route stage, before
make reached the ECO, so every stage ran from the files of 886fc72. Every timing, power and drop figure rests on the
typical-only SRAM views and is an estimate.

Synthesis, placement, the tree and the route stage's repairs gave the same figures as R10 to the last digit (tree
stage: 5,767 hold buffers, worst port register 55.7 ps from the mean at SS; estimate global route overflow 223;
repairs to +80.0 ps setup and +5.0 ps hold; final global route without overflow after 18 congestion iterations,
1,127,111 um). The flow is deterministic at these thread counts.

Global route
------------

Cut crossings from the stage's guides (``scripts/cut_traffic.py build/flow/route.guide 30 90.6 136 181``), against
the placement study P6b and R9:

=======  =====  ==============  ===========  =====
cut x    R11    R11 below 30    P6b          R9
=======  =====  ==============  ===========  =====
90.6     1,390  660             1,269        n/a
136.0    2,081  1,238           1,863        2,355
181.0    1,961  1,166           1,751        2,134
=======  =====  ==============  ===========  =====

M6 carries about half of every cut (763, 1,116 and 1,075 nets), which the floorplan review planned for. The guide
map (``scripts/guide_map.py build/flow/route.guide runs/r11_guides.png``) shows the bank-group channels and the band
under the macros full, and the macro columns nearly empty on M5 to M7:

.. image:: r11_guides.png

Timing on this global route (``flow/grt_report.tcl``, run by hand beside the router) read -110.5 ps of setup and
-173.6 ps of hold, where the repair session on the five-iteration global route had read +80.0 and +5.0 ps. The worst
hold path shows the cause in the clock tree. Net ``clknet_4_4_0_clock_root10523_regs``, driven from (108.6, 99.6) um,
has 19 loads from x 4 to x 161 um. Five of them were hung on it by the tree stage's own edits: three port-register
leaf buffers at x 159 to 161 and two part copies of split leaves. In the stage's guides the net has about 470 um of
M5 to M7 wire, against 370 um in the five-iteration route, and its far leaf buffer sees 859 ps of slew::

    15  113.9   29.6   19.4  253.3 ^ clkbuf_4_9_0_clock_root10523_regs/Y (BUFx12f_ASAP7_75t_L)
              325.0   97.9  351.2 ^ clkbuf_leaf_10_clock_root10523_regs/A (BUFx12f_ASAP7_75t_L)
    ...
    19  135.1   23.0   21.0  295.9 ^ clkbuf_4_4_0_clock_root10523_regs/Y (BUFx12f_ASAP7_75t_L)
              859.4  286.0  581.9 ^ clkbuf_leaf_23_clock_root10523_regs/A (BUFx12f_ASAP7_75t_L)
                             -173.6   slack (VIOLATED)

The capture clock of ``u_front.u_fill.entry_beat0_data[146]`` thus arrives 247 ps after the launch clock at the fast
corner. ``clknet_4_9_0`` spans x 68 to 251 um and ``clknet_4_0_0`` x 4 to 87 um in the same way. The tree stage had
already read -259.2 ps of hold before its repair. The worst setup path, to group 3's high macro's write data, is a
refill write-data bit through four placement buffers of fanout 52 to 60 and a detoured wire (241.7 ps on one AO21).
