==================
Top placement runs
==================

The top was floorplanned as planned (two columns of four slices, a 192.9 um spine, 5.94 um channels) with the
slice's LEF and timing views written from slice run 1, and placed with the slices fixed.

Placed timing missed by 340 ps at SS. The worst path ran from the lock-up latch on a slice's scan output to the
top's ``scan_out[0]`` port, which the first SDC held to the 450 ps output budget of the functional ports. The scan
ports carry no functional data, so in mode ``func`` they now have a small budget of their own, and in mode
``shift`` the specification's 3.0 ns.

The run is kept as the first data point of the top; its views came from the interval-2 slice.

A second placement, on the views of slice run 4 and with the scan budget fixed, missed by 266 ps on
a path that crossed a slice::

    u_ctx_engine.ctx_req_addr -> slice port ctx_req_addr -> hazard compare in npa_ctx_port (441 ps)
      -> slice port ctx_req_ready -> u_ctx_engine.words

The slice's ``ctx_req_ready`` depended on the request's address through the in-flight compare, and the top's engine
used it in the same cycle. The fix was in the slice: the first-word hazard is now compared one cycle ahead and held
in a flop, so ``ctx_req_ready`` comes from registers only, and a request is accepted no earlier than the cycle after
it is first presented. The specification states the new rule, and all nine bench runs pass at both intervals.

.. list-table::
   :header-rows: 1

   * - run
     - slice views
     - WNS ps
     - TNS ps
     - hold ps
   * - T1
     - slice run 1
     - -340.4
     - -543,362
     - +11.1
   * - before the fix
     - slice run 4
     - -266
     - -21,277
     - +10.3
   * - T2
     - slice run 5
     - -1.1
     - -9.8
     - +10.1

The worst path of T2 starts at the ``scan_en`` port, which the flow leaves free so that shift paths get hold
repair; in mode ``func`` sign-off holds it low, and that path does not exist there. The placed top is within the
50 ps allowed before the clock tree.

The slice views of T2 come from the placed slice with ideal clocks, so the slice-boundary paths are estimates
until the views are written from the routed slice.
