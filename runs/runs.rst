==================================
Razorbill acquisition engine runs
==================================

1 Run table
===========

Each run that decided something is listed below with the commit it was made
from. WNS, TNS and hold are slow-corner setup and worst hold (fast corner
after the clock tree). Before the clock tree the clocks are ideal. Area is the
standard-cell and SRAM area from the flow's reports.

=====  ========  ======================  ========  ========  ========  ========  =====  ==============
Run    Commit    Stage reached           WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)
=====  ========  ======================  ========  ========  ========  ========  =====  ==============
R01    58dc081   synthesis, S = 2, 4, 8  n/a       n/a       n/a       n/a       n/a    see record
R02    154961d   detailed placement      -1.112    -51.05    -0.645    0.096     n/a    1,255,014
R02a   154961d   placement repair copy   +0.947    0.00      +0.022    n/a       n/a    n/a
=====  ========  ======================  ========  ========  ========  ========  =====  ==============

2 Records
=========

- R01 sizing (r01_sizing.rst)
- R02 first placement (r02_first_placement.rst)
