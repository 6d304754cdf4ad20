No blockage in the frame-buffer channel
=======================================

The plan keeps logic out of the channel mouths with soft blockages where
global routing shows overflow. We ran global routing on the placed design
of run p3 (core 159.84 x 255.69 um) to see whether they are needed. The
overflow is small and sits in the middle of the channel between columns A
and B, where both columns' pins face each other, not at its mouths.

::

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   M6        653487    93643      14.33%        1 /  0 /  8
   Total    5095972   786391      15.43%        1 /  0 /  8
   [INFO GRT-9011] Tightest area (29.6, 123.1) (31.9, 125.4) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.

A blockage at the mouths would move no wires away from that spot, so the
floorplan has none. Setup after global routing, with parasitics estimated
from the routes, was met (WNS 0.0 ps). An earlier run of the same floorplan
on a slightly older netlist showed the same picture (5 tracks at
(30.8, 116.3), WNS -2.0 ps). The channel will be looked at
again after the clock tree, which adds the macros' clock wires there.
