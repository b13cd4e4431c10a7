=====================================
R01 First synthesis and segment count
=====================================

1 Purpose
=========

The segment count S sets the size of the partial correlator and the
combiner. It was chosen from the first synthesis of the full design as the
value of 2, 4 or 8 whose cell count comes nearest to 32,000.

2 Result
========

Synthesis ran at the slow corner with registers kept by name. The counts
below are estimates from the synthesized netlists, before scan flip-flops and
layout buffering.

========  ======  =========  =================================
SEGMENTS  Cells   Registers  Area with SRAMs (um2)
========  ======  =========  =================================
2         28,026  6,703      1,018,901
4         34,543  7,405      1,107,207 (34,586 cells at 154961d)
8         49,978  8,589      1,303,820
========  ======  =========  =================================

S = 4 is 2,543 cells from the estimate of 32,000 and S = 2 is 3,974 away, so
``SEGMENTS`` stays at 4. S = 8 would need two half-size adder trees and 32
multipliers in each combiner. S = 2 would also leave REPLAY with only three
distinct phase sets.

3 Die size
==========

At S = 4 the cells and SRAMs cover 1,119,732 um2, and the scan flip-flops add
109,633 um2. At 52.9% utilization this gives a core of 6,468 sites by 198
rows (3,104.64 x 748.44 um). With margins of 20.16 um and 18.9 um the die is
3,144.96 x 786.24 um, exactly 4:1.
