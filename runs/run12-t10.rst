================================================================
Slice run 12 and top run T10: broadcast registers in the spine
================================================================

Run 12 is ``make signoff`` from an empty build folder at commit 309f196. Its slice stages ran to sign-off; its top
stopped in the clock tree stage (T10a, below). Commit ade786f then changed only the slice's view writer, so make
wrote the slice's three views again in the same folder and built the top from its floorplan on them (T10b, ``make
-j 2 signoff-slice signoff-top`` at ade786f), which stopped at the same point. T10 is T10b's placement taken on by
hand at d99f91e. No input of a slice stage before the views differs between 309f196 and ade786f, and the slice's
sign-off at ade786f gave the same figures as at 309f196.

Slice run 12
============

Stage times (``build/slice/runs.log``), 15 cores, route on 8 threads::

    synth 112 s, floorplan 47 s, global_place 221 s, place 122 s, cts 214 s, route 2704 s,
    closure 166 s, closure_clock 738 s, abstract 107 + 107 + 95 s

Sign-off at 309f196 (``signoff run signoff/npa_slice.toml -j 6``)::

    figures: ... power_mw=23.938 ... setup_slack_ns=0.010322 hold_slack_ns=0.010803 timed_endpoints=20140
    SIGNOFF PASS npa_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

These are run 11's figures to the last digit: run 12 rebuilt the slice from an empty folder with commits 4b3ab87
(closure keeps cell sizes), e3ca536 (ECO spreading, which the base closure's hold stage also calls) and the view
writer's changes in its inputs, and none of them changed the slice's database.

Broadcast registers
===================

T9's one sign-off miss was ``u_ctx_engine.ctx_req_addr[4]`` into slice 0 (-30.3 ps at SS). Its register sat at
x = 266 um, y = 55 um, at the south end of the spine, with the other ``ctx_req`` registers around it, while slice
0's pins are at the north-west, 355 um away along the wire. The path::

    u_ctx_engine.ctx_req_addr[4]$_DFFE_PP_/CLK   0.5256
    ... /QN                                      0.6081  (clock to output 82.5 ps)
    _28940_ INVx4, rebuffer8599, place5240, place5239, rebuffer8564, rebuffer8563
    g_slice[0].u_slice/ctx_req_addr[4]           0.8752  (267 ps of repeated wire, 94.6 ps of slew at the pin)

The slice's port budget allows 150 ps for the spine. After the first (wire-length) global placement the engine
stood near the middle of the spine (x = 222 um, y = 138 um); the timing-driven placement then pulled it to the
south. The length of a net does not depend on where its driver stands inside the bounding box of its loads, so
neither placement sees that the farthest slice sets the delay.

``flow/broadcast.tcl`` (commit 309f196) takes each register whose output reaches four or more slices, directly or
through one inverter or buffer, to the centre of its slice pins' bounding box, which minimises the longest
Manhattan distance to them. The move comes between the two global placements, and the moved cells stay FIRM
through the timing-driven one, which buffers their nets from that place; detailed placement legalises them. On
T9's floorplan it moved 148 cells (74 registers with their inverters: ``ctx_req_addr``, ``ctx_req_wdata``,
``ctx_req_last``, ``ctx_req_write`` and the slices' reset register), ``build/top/broadcast_drivers.rpt``. At
placement, with ideal clocks, on the same floorplan and views::

    ctx_req_addr[4] to slice 0, arrival at the pin    T9 359.2 ps (4 buffers)   moved 277.0 ps (2 buffers)
    worst ctx_req slack at a slice pin, ideal clock   T9 1.5 ps (slice 0)      moved 24.8 ps (slice 4)
    place.timing setup_wns_ss_ps                      T9 -5.6                  moved +0.7

The paths into the moved registers had at least 100 ps of setup slack in T9 (``ctx_req_valid`` 100.2 ps, the
address registers 318.5 ps), which the longer wire from the engine's logic spends in part.

T10a and T10b: the hold repair after the clock tree
===================================================

Run 12 at 309f196 also carried commit a0fd7db: each output pin of the slice views had the SDC's 4 fF as its
``max_capacitance``. Its top (T10a) placed with setup +4.0 ps (``place.timing``); the electrical repair at
placement found 772 capacitance violations and put 1,509 buffers on 829 nets (T9: 10 violations, 194 buffers on 48
nets). The clock tree stage then stopped in its hold repair::

    [INFO RSZ-0046] Found 8109 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -51.511 | -7402.142 | g_slice[0].u_decoder.word[9]$_DFF_P_/D
        final |       0 |    8659 |            0 |    +1.0% |  -1.384 |  -1.384 | g_slice[0].u_config.remainder[8]$_SDFFE_PP0P_/SI
    [INFO RSZ-0032] Inserted 8659 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Commit ade786f took the limit out of the views again, taking it for the cause, and T10b was built on those views
(the same as T9's) from its floorplan: setup +4.0 ps at placement again, and the same stop::

    [INFO RSZ-0046] Found 8132 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -62.231 | -8862.715 | g_slice[3].u_config.cfg_lambda[4]$_SDFFE_PP0P_/SI
    [INFO RSZ-0032] Inserted 8410 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

So the limit was not the cause. T9, at the same point of its clock tree stage, had found 8,358 endpoints short of
the 55 ps margin and added only 69 buffers before the repair gave up (RSZ-0064); after the balance on the trial
global route, its route stage found 495 endpoints short on global routes and mended them with 30 buffers. Most of
what the repair sees after the tree is the offset between the register tree and the slice feeds that the balance
on global routes then takes out, and which repair stops short of it depends on the state of setup around it; in
T10 it went on buffering endpoint by endpoint. Commit d99f91e leaves the hold repair out of the top's clock tree
stage (the slice, which has no such balance, keeps it); the top's hold is repaired in the route stage on global
routes with the 55 ps margin. The limit on slice outputs stays out for T10, so that the broadcast placement is
judged alone.

T10c and T10d: the balance of the clock on placement estimates
=============================================================

T10c is the top from T10b's placement on, by hand in the same folder at d99f91e with the stage scripts in make's
order, since d99f91e changes the clock tree script that the slice's stages also read, and make would have rebuilt
the slice first. Its clock tree stage stopped on its own insertion check on the trial global route::

    clock: 5510 sinks, insertion 543.1 to 615.3 ps and skew 72.3 ps at SS, skew 75.2 ps at FF
    Error: cts_top.tcl, 35 clock insertion delay on global routes is 615.3347140000001 ps, above 595 ps

The feeds were not the cause: a fresh global route of T9's and T10c's clock tree databases gives each feed stage the
same wire delay within 1.7 ps (``clkbuf_feed_*``, stage by stage). The balance on placement estimates was: after
the leaf trims the registers' window was 387.5 to 433.8 ps (T9: 417.6 to 448.6 ps, since the first window was 87 ps
wide against T9's 60 ps), and the balance then came within 7.7 ps of the slices and went back and forth between a
delay at the registers' roots and a pad on every chain (about 16 ps each, with 5 ps of tolerance) to its step
limit::

    registers 458.1 to 504.5 ps, slice middles 483.3 to 493.8 ps
    registers 473.6 to 520.0 ps, slice middles 483.3 to 493.8 ps
    registers 473.6 to 520.0 ps, slice middles 500.6 to 510.7 ps
    ...
    registers 535.6 to 581.9 ps, slice middles 551.2 to 561.2 ps

which put every slice window 68 ps later than needed. Commit 7259af5 stops that balance once the offset changes
sign or falls within half the last step (the rule of the balance on global routes), and gives the leaf trim six
rounds. T10d, from the same placement at 7259af5, balanced in four steps (registers 472.7 to 504.5 ps, slice
middles 483.3 to 493.8 ps) and passed its checks on the trial global route (insertion 496.9 to 563.7 ps, skew 66.8
ps at SS and 76.2 ps at FF; T9: 474.5 to 541.9 ps); its stage took 663 s without the hold repair (T9: 1,628 s).

On global routes in the route stage, T10d's setup repair ended at -0.4 ps (T9: -13.9 ps), the broadcast path no
longer among the worst. Its hold repair, however, found 8,100 endpoints short of the 55 ps margin (T9: 495), the
worst a scan input at -60.1 ps::

    [INFO RSZ-0046] Found 8100 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -60.135 | -11515.389 | g_slice[3].u_config.cfg_lambda[4]$_SDFFE_PP0P_/SI

The registers' window on global routes was 56 ps wide before the leaf trim (T9: 33 ps), and the trim added 668
buffers in front of early leaves (T9: 37). The likely reading, not yet taken apart path by path, is that these
buffers delay the capture clocks of the early leaves, which short shift paths from other leaves then feel; why
the broadcast placement leaves the register tree so much wider is open. T10d's route stage had not finished 100
minutes after it began (T9's took 50), with nothing logged for the last 40, and it ended with the session: no
routed database, sign-off or flat check of T10 exists, and the top's figures stand from T9.

ECO slice: moving the new cells at the shorts again
===================================================

The ECO stage on run 10's closed slice (same patch as in ``runs/run11-t9.rst``) was run with a relocation step
in the router's rounds: where a round left the same violations as the one before, every new cell within 0.2 um of
a violation moved to the best place of the spreading at least 1.5 um away, all other cells locked, and the wires of
its nets and of the named nets were destroyed before the next round. The trial (not committed)::

    eco: round 1 left 6 violations, wires of 9 nets destroyed: _02163_ _30914_ eco_net_23 eco_net_3 eco_net_6 ...
    eco: round 2 left the same 6 violations on the same nets
    eco: relocated 6 cells (eco_2 eco_35 eco_22 eco_30 eco_32 diagonal_flag$_SDFF_PP0_), wires of 23 nets destroyed
    eco: round 3 left 6 violations ... (the same nets)
    eco: 6 violations left, wires of all 43941 routed signal nets destroyed, full detailed route
    [INFO DRT-0199]   Number of violations = 6.
    timing: setup WNS 147.9 ps, TNS 0.0 ps at SS; hold WNS -40.5 ps at FF

The six M2 shorts stayed at the same coordinates after their new cells had moved away, for instance between two
existing nets, ``net2676`` and ``net6567``, at x = 150.3 um, y = 44.93 um, where ``net6567`` (an existing scan
net, now the new flop's scan input) meets ``net2676`` among the port logic's hold buffers. The shorts therefore
belong to the existing cells' pins that the patch reconnects, in rows that the new cells leave, not to the new
cells; moving new cells does not clear them, and the step is not taken.
