I1: upper power grid and the static drop
=========================================

R3 dropped 4.21% on ``VDD`` and 4.63% on ``VSS`` against the 2.4% limit, with the worst point in the centre
channel. Study I1 took the R3 layout, with its cell powers, the sign-off layer resistances and the 21 feed points
at the bump centres, and ran OpenROAD's ``analyze_power_grid`` once per variant of the grid above M7. Each variant
replaced the M8 and M9 straps and the V7 and V8 vias of R3 with those that ``flow/pdn.tcl`` builds with the new
settings. It is a study on one placement, so its figures are estimates and are not sign-off results.

Cause
-----

Each bump feeds one 1.6 um M9 strap at a single point. In R3 the next M8 strap of the same net lay 25 um away, so
the current ran along that narrow strap before it spread. With 0.401 ohm a square on M7 to M9, a 1.6 um strap
has 0.25 ohm/um, and about 9 mA leaves each bump. The share of each layer group was found by setting its
resistance to 0.001 ohm a square (per cut for vias) and reading the drop again, with grid A (below) in place:

===================================  ==========
layers at 0.001 ohm                  VSS drop
===================================  ==========
none                                 3.71%
M1 to M4 and their vias              2.17%
M5, M6 and their vias                2.19%
M7 and V7                            2.56%
M8, M9, V8 and V9                    1.46%
M7 to M9 and their vias              1.36%
===================================  ==========

The upper mesh (M8 and M9) still holds the largest share, and M7 the next. No single group brings the drop
under 2.4% alone once the other groups keep their resistance.

Variants
--------

M8 and M9 carry no signal wires, and 2 um is the widest strap the technology LEF allows (``MAXWIDTH``), so the
mesh can only be made denser. The pitch must divide the 50 um bump pitch, so that a pair stays centred on each
bump row and column, and a pair of straps with its spacing must fit within it:

======  ==============================================================  ==========  ==========
grid    straps                                                          VDD drop    VSS drop
======  ==============================================================  ==========  ==========
R3      M8 and M9 pairs of 1.6 um every 25 um                           4.21%       4.63%
A       M8 and M9 pairs of 1.6 um every 10 um (commit b4c499d, run R4)  3.35%       3.71%
B       M8 and M9 pairs of 2.0 um with 1.2 um space every 7.14 um       n/a         2.77%
C       B, and M7 straps of 1.088 um in place of 0.544 um               2.40%       2.66%
D       C, and M5 straps of 0.216 um in place of 0.12 um                n/a         2.46%
======  ==============================================================  ==========  ==========

The R3 figures are sign-off's, the others the study's. Run R4 was started with grid A, before the other variants
had been read. With grid C the layer shares even out (the drop is 1.41% with M1 to M4 at 0.001 ohm, 1.64% with
M5 and M6, and 1.32% with M7 to M9), and the worst point stays in the centre channel, at the leaf buffer
``clkbuf_leaf_70`` (162.5, 67.5) between the two tag macro columns, about 5 mV below its surroundings.

Next step
---------

Grid D is still 0.06% over the limit on ``VSS``, and the excess is local to the centre channel, where the tag
macros and the first leaf buffers draw their current. The next grid takes grid C with denser M6 straps in that
channel. M5 and M7 also carry signal wires, so any widening of them must be judged at global route.
