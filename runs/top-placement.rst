=================
First top placement
=================

The top was floorplanned as planned (two columns of four slices, a 192.9 um spine, 5.94 um channels) with the
slice's LEF and timing views written from slice run 1, and placed with the slices fixed.

Placed timing missed by 340 ps at SS. The worst path ran from the lock-up latch on a slice's scan output to the
top's ``scan_out[0]`` port, which the first SDC held to the 450 ps output budget of the functional ports. The scan
ports carry no functional data, so in mode ``func`` they now have a small budget of their own, and in mode
``shift`` the specification's 3.0 ns.

The run is kept as the first data point of the top; its views came from the interval-2 slice, so the next top run
on the interval-4 slice views replaces it.
