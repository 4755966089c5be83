.. ============================================================================
.. register_file_pins.rst : routing at the register files, runs R5 to R7
.. ============================================================================

======================================
Runs R5 to R7: register file pins
======================================

1 Runs
======

R5 was the first detailed route of the layout of runs R3 and R4. Global
routing had no overflow (16% of the tracks used, 93% in the fullest
gcell), and setup stood at +13.2 ps on its parasitics. The detailed route
stopped with 768 violations that no longer fell.

2 Cause
=======

Every violation lay at the pin edge of one of the six 128x64 register
files, on M4 and the vias next to it. The table sorts those of R5.

================================== ======
Violation on M4 at the pins        Count
================================== ======
spacing, signal to signal          226
spacing, signal to supply stripe   150
end of line and its keep-out       196
short to a supply stripe           76
corner spacing                     54
others, on M5, M6 and vias         66
================================== ======

The register file's pins sit on its edge, one every three M4 tracks, and
its M4 supply stripes reach to 48 nm from the edge. Its M4 obstruction,
however, starts 100 nm in. The router therefore landed vias and stubs in
the gap between pin and obstruction, next to the stripe ends. The 256x128
SRAM has the same pins and stripes under an obstruction that covers its
whole outline, and had no violation.

3 Fix
=====

R6 put routing obstructions into the gap at both sides of each register
file. The router could then reach the pins only through them and left
2,000 violations. In R7 the register file's own M4 obstruction is drawn
over its whole outline for routing, as the 256x128 SRAM's is, so that
every pin is reached from outside on M4. Detailed routing then closed with
no violation in 7 s. The routed layout was checked against the kit's own
view of the macro, with the narrow obstruction: the router's checker found
no violation there, and the sign-off routing check passed.

================================ ======== ========= =========
Figure                           R5       R6        R7
================================ ======== ========= =========
Violations after detailed route  768      2,000     0
Detailed route time (s)          15       205       7
================================ ======== ========= =========

4 Not checked
=============

The kit's drc deck runs on 69 of the die's 345 windows of 10 um in
sign-off, so not every register file edge was under the deck; the
router's own check covered the whole die.
