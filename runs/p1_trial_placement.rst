P1: trial placement, redirect port over its input budget
========================================================

Run P1 took the RTL of commit d973638 through synthesis, floorplan, power grid, scan-flop swap and global
placement. The fill unit was not yet written, so a stand-in of about 1,100 flip-flops took its place. The stand-in
was never committed, and the figures below are therefore not those of the design.

Result
------

Synthesis gave 40,398 cells (9,489 flip-flops), 5,785 um2 of cells and 14,085 um2 of macros. The outline came to a
core of 339.714 x 110.430 um. After placement the slow corner showed one failing group of paths in every at-speed
mode::

    timing: func, slow corner, after global placement
    tns max -782.98
    wns max -108.23
    u_front.u_redirect_port.redirect_pair[45]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1181.82 1290.05 -108.23 (VIOLATED)
    u_front.u_redirect_port.redirect_pair[44]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1181.76 1288.73 -106.97 (VIOLATED)
    u_front.u_redirect_port.redirect_pair[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1174.38 1272.09  -97.71 (VIOLATED)

Cause and fix
-------------

Every failing path started at a ``redir_pc`` pin. The redirect port normalised the exit slots and formed pair 0's
B block (A's block plus one, a 39-bit increment) ahead of its port register, so the increment sat inside the 600 ps
input budget. The port now registers the raw fields and normalises them after the register, where the increment has
the whole predict cycle before the pair register (commit 6c175e9).

=========  ==============  ==============
mode       P1 WNS (ps)     P2 WNS (ps)
=========  ==============  ==============
func       -108.2          0 (+131 on clk)
shift      0               0
capture    -108.2          0
mbist      -108.2          0
=========  ==============  ==============

P2 is the next placement, on the RTL of commit cfb88e7 with the real fill unit, before the bypass clock-gate enable
changed. Its worst clk path, into ``u_front.u_bank_group_3.u_ram_hi.u_macro/ce_in``, had 131 ps of slack.
