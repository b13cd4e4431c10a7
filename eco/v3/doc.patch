--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -305,8 +305,9 @@
 
 Each domain's reset is stretched to at least two periods of the other clock
 as seen across the crossing, so a short reset is never missed. The core
-holds its crossing signals at their reset values for 7 cycles after its reset
-is released. The ring's two-stage release already holds its signals for more
+holds its crossing signals at their reset values for 10 cycles after its reset
+is released (7 cycles up to release 2.0), 55.5 ns at the 5.55 ns core clock of
+release 3.0. The ring's two-stage release already holds its signals for more
 than three core periods.
 
 Snapshots run continuously, one about every 10 ring cycles. The ring ignores
