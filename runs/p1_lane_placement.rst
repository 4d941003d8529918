=============================
P1: first lane placement
=============================

The lane at queue depth 16 was floorplanned from its synthesized area at
54% utilization (134.6 x 60.5 um core), with every flop swapped to SDFH and
the four chains stitched by location, and placed with timing-driven global
placement, repair_design and detailed placement.

The first placement left ``scan_en`` unbuffered. Repair skips constant
nets, and with the enable held at 0 by case analysis its 2,165 loads were
driven by one cell, at a slew of 17.8 ns. The placement script now leaves
``scan_en`` free during repair and writes its reports in functional mode.

The SLVT share was 38.2% after synthesis. ``vt_balance.tcl`` swaps SLVT
cells with at least 150 ps of slack to LVT before placement (30.0%), and
repair ended at 26.8%.

=================  ============  ============
Figure             Before fixes  After fixes
=================  ============  ============
WNS (ns)           n/a           +0.024
scan_en slew (ns)  17.8          buffered
SLVT share         38.2%         26.8%
Utilization        n/a           53.5%
=================  ============  ============

The worst path ran inside the FMA from ``u_accumulate/u_fma/align_addend_sign``
to ``u_accumulate/u_fma/sum_shift[1]`` through the leading-zero count, with
+23.8 ps. No clock tree, hold repair or routing was run.
