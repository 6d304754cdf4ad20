1.2 GHz grade: runs g1 to g4
============================

The grade takes release 1.1's RTL (``rtl/`` with ``eco/acq_eco.patch``)
to ``clk_core`` at 833.333 ps on release 1.1's outline and pins. The
starting point was release 1.1's routed layout retimed at the new period:
WNS -79.1 ps at SS, 1,056 failing endpoints, through adders that
synthesis had mapped for 941 ps. Every run here synthesizes afresh at
833.333 ps, so that no path of the old mapping is kept. Runs g1 to g3
used the flow files of the working tree on top of commit 86228c7 while the
grade's flow was being written, and run g4 those of commit 1e7d846.

Synthesis
---------

At the default effort the netlist missed 833 ps by 56 ps by the synthesis
tool's own estimate of the layout, and at the higher effort that its hint
named it missed by 37 ps, with 68,409 cells against 69,799 (tools/README.rst
gives the log lines). The grade keeps the higher effort. The estimate's
latest path was the reset synchronizer's fan-out to ``res_valid``, which
layout buffers anyway.

g1: the release's flow at the new clock
---------------------------------------

The first placed run took the release's settings but for the pins, which
are copied from release 1.1's abstract. Placed timing at SS, with scan
flops, clock gates, 5% OCV and 30/8 ps uncertainty in, had a WNS of
-13.7 ps (1.6% of the period) and a TNS of -47.5 ps, all in the resampler
and the frequency estimator:

::

   u_resamp                      -7.5  u_resamp.metric_q[0] -> u_resamp.metric_q[30]
   u_carrier.u_freq_est          -2.3  u_carrier.u_freq_est.current_re_q[2] -> ...product_re_high_q[19]

That is well inside the 5% that we route at, and global routing ended
with no overflow. After the tree and repair, setup was +18.3 ps, and the
routed layout had +23.6 ps at SS and +7.2 ps of hold at FF by the flow's
own extraction, with no router marker. The frame-buffer lead came out at
its 60 ps cap, since the placed slack into the banks was 494.2 ps.

g2: late groups wherever the placed slack in was under 25 ps
------------------------------------------------------------

The schedule step in ``flow/cts.tcl`` makes a register a late group when
its placed setup slack in is short while its paths out have room, and
gives it half the difference, up to 50 ps. With the threshold at 25 ps it
formed 38 groups across the phase loop, the equalizer's tap update and
error stages, the Farrow filter, the SOF correlator, the header decoder and
the frequency estimator.

Built first as latencies that the tree builder turns into skew, they
lengthened the whole ``clk_core`` tree, from a mean register arrival of
224.0 ps to 305.4 ps, which would have broken the 350 ps insertion limit.
Built instead as delay buffers on the finished tree (161 ``BUFx4``), they
kept the tree, but setup after the tree fell from +18.3 ps to +8.2 ps. The
worst paths ran into the late groups, and hold repair had put buffers on
them, since a late group loses hold on every path into it:

::

   26.5 1058.4 ^ hold5605/Y (BUFx2_ASAP7_75t_L)
    0.0 1058.4 ^ u_resamp.g_farrow[2].s5_h[16]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
   25.7 1087.1 ^ late_delay_1584018/Y (BUFx4_ASAP7_75t_L)
   25.2 1112.3 ^ late_delay_1594019/Y (BUFx4_ASAP7_75t_L)
          8.2   slack (MET)

Skew that moves slack between stages which already meet only buys hold
buffers. Neither trial was routed.

g3: late groups only where a stage fails
----------------------------------------

With the threshold at 0 ps, only stages that miss at placement are
scheduled. Two registers qualified, and one stage that misses
(``u_resamp.metric_q``, -3.5 ps in and -1.7 ps out) has no room after it:

.. list-table::
   :header-rows: 1

   * - group
     - slack in / out, placed (ps)
     - offset (ps)
     - with the offset, in / out (ps)
   * - ``u_resamp.g_farrow[3].s3_h`` (18 registers)
     - -13.7 / 53.3
     - 30
     - 16.3 / 23.3
   * - ``u_carrier.u_freq_est.current_re_q`` (13 registers)
     - -1.1 / 13.1
     - 5
     - 3.9 / 8.1

Two delay buffers build them. Setup after the tree was +24.3 ps, and the
routed layout +27.1 ps at SS with +9.0 ps of hold at FF by the flow's
extraction, 0 router markers and no overflow. The ECO stage found nothing
failing, so it left the layout alone.

.. list-table::
   :header-rows: 1

   * - run
     - late groups
     - setup after the tree (ps)
     - routed setup, SS (ps)
     - routed hold, FF (ps)
   * - g1
     - none
     - +18.3
     - +23.6
     - +7.2
   * - g2
     - 38, 161 delay buffers
     - +8.2
     - not routed
     - not routed
   * - g3
     - 2, 2 delay buffers
     - +24.3
     - +27.1
     - +9.0
   * - g4
     - 2, 2 delay buffers
     - +23.1
     - +26.1
     - +8.5

The sign-off of g3 passed every check but ``record``, which wanted the
grade's first row in ``runs/signoff.csv``: setup +33.9 ps at SS, hold
+8.5 ps at FF, IR drop 2.32% on VDD.

g4: ``clk_cfg`` aligned as in the release
-----------------------------------------

The schedule step that reports each late group's achieved offset took the
mean ``clk_core`` arrival afresh after the frame-buffer group was built,
and the ``clk_cfg`` alignment that follows used that later figure. The
rebuild of release 1.0 with the grade's flow files caught it, since its
``cts.def`` no longer matched run r8's:

::

   < clk_cfg mean arrival 237.9 ps after 5 root buffers
   > clk_cfg mean arrival 262.1 ps after 6 root buffers

The report now keeps its figure apart, release 1.0 and 1.1 rebuild to the
SHA-256 of runs r8 and e1 again, and run g4 repeats g3 with ``clk_cfg``
aligned to the mean taken before the macro groups (219.5 ps after four
root buffers, against 243.7 ps after five in g3). The routed layout has
+26.1 ps of setup at SS and +8.5 ps of hold at FF by the flow's
extraction, no router marker and no overflow. Its sign-off and own
measurements are in ``runs/g1200_g4.rst``.
