P4: scan ports held outside shift
=================================

Run P4 repeated P3's flow on commit dfe29fa. The early sign-off run on P3 had failed ``constrained`` in the three
at-speed modes, because the SDCs set no delay on the scan ports there, and a first attempt with delays failed ``sdc``,
because the limits give the scan ports a budget only in shift::

    FAIL  sdc          38 of 44 items passed, 295 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
    FAIL  constrained  27 of 33 items passed, 290 s
            fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], scan_in[11], ...
            fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], scan_out[11], ...

Outside shift ``scan_en`` is held low, so the chains' first scan inputs take no data. ``scan_in`` is now held low by
case analysis in those modes, with the reason beside it, and the stitch stage drives each ``scan_out`` through an AND
with ``scan_en`` in place of a buffer, so it is constant outside shift. The early run then passed every check it
makes::

    PASS  exceptions   3 of 3 items passed, 265 s
    PASS  constrained  33 of 33 items passed, 266 s
    PASS  sdc          44 of 44 items passed, 267 s
    SIGNOFF PARTIAL ifu (not signed off): 5 passed

=========  ========  ========  ==========================================================
mode       WNS (ps)  TNS (ps)  worst clk endpoint (slack)
=========  ========  ========  ==========================================================
func       0         0         ``u_back.u_fetch_queue.free_count[4]`` (+172.8 ps)
shift      0         0         ``scan_out[15]`` (+1860.6 ps)
capture    0         0         ``u_back.u_fetch_queue.free_count[4]`` (+172.8 ps)
mbist      0         0         ``u_back.u_fetch_queue.free_count[4]`` (+172.8 ps)
=========  ========  ========  ==========================================================

The outline and cell count are those of P3. The chains are 710 or 711 scan flip-flops long with 2 lockup latches,
and the project's floorplan and constraint checks pass on the stitched database. After the stitch stage of commit
f1b8240 gave the lockup latches' output nets their own names (a net named as its instance made the written netlist
illegal Verilog), the scan shift simulation (``make scan-shift``) passed on the stitched netlist::

    SCAN PASS all 16 chains, 903 shifts

As in P3 the slack uses ideal clocks and placement parasitics and is an estimate.

With the crossing schemes listed in the sign-off configuration, ``crossings`` and ``structure`` were run on the
stitched database (``-D flow=build/lead_flow -D stage=stitch``) and passed::

    PASS  structure    7 of 7 items passed, 44 s
    PASS  crossings    18 of 18 items passed, 108 s
            note: listed with a reason, and not verified: other/rst_n, other/u_apb.hold_index, other/trst_n

Equivalence of the stitched netlist with the synthesized one, and with the RTL, passed the same way, compared in
functional mode (``scan_en`` and ``test_mode`` at 0, ``scan_out`` not compared)::

    PASS  equiv        6 of 6 items passed, 105 s
    PASS  rtl          6 of 6 items passed, 178 s

.. image:: p4_place.png
   :width: 100%
