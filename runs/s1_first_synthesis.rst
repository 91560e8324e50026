S1: first synthesis and the fetch-queue depth
=============================================

Runs S1a and S1b synthesized the full RTL of commit 6c175e9 (fill unit included, the depth given at synthesis) with the project's flow settings
(LVT and SLVT, the worst-case corner, no ABC), once at ``FQ_DEPTH`` 8 and once at 16, to set the depth that comes
nearest the planned 50,000 cells.

=========  =======  ============  ===========  =========================
run        depth    cells         flip-flops   cell and macro area (um2)
=========  =======  ============  ===========  =========================
S1a        8        39,854        8,371        19,262
S1b        16       45,633        11,435       20,483
=========  =======  ============  ===========  =========================

The cell counts include the 14 macros. One queue entry therefore costs (45,633 - 39,854) / 8 = 722 cells and
(20,483 - 19,262) / 8 = 153 um2, against the 570 cells and 165 um2 that the plan estimated. Each entry holds 381
flip-flops, so most of the excess is in the entry's share of the read select; the mapping was not analysed further.

``FQ_DEPTH`` is set to 16, the top of its range, because even there the unit stays below 50,000 cells. The planned
size is corrected to the measured one, about 45,600 cells at synthesis, and no logic is added to reach the
requirement's estimate. SLVT cells were 10.3% of the total at depth 16, against the limit of 28%.
