Placed timing by unit
=====================

This is the setup timing of run p3 (commit d3d70af) after detailed
placement (``make place``), at SS with ideal clocks, scan flops and clock gates in
place, 5% derates, 10% on the macros and 30 ps of setup uncertainty. The
worst path in ``clk_core`` misses by 5.7 ps, within the goal of -47 ps
(5% of the period) for this stage. Figures through the SRAMs are estimates,
because the macros have only typical views.

.. list-table:: Worst setup path of each unit
   :header-rows: 1

   * - unit
     - slack (ps)
     - endpoint
   * - ``u_carrier.u_eq``
     - -5.7
     - ``filter_im_low_q[1][23]``
   * - ``u_resamp``
     - -0.7
     - ``s6_value[2][0]``
   * - ``u_carrier.u_phase_loop``
     - 12.4
     - ``e45_q[12]``
   * - ``u_carrier.u_freq_est``
     - 13.3
     - ``product_re_low_q[18]``
   * - ``u_pls_dec.u_cordic``
     - 25.0
     - ``x_q[2][17]``
   * - ``u_sof_corr``
     - 26.2
     - ``s4_magnitude[15]``
   * - ``u_pls_dec``
     - 32.5
     - ``folded_sum_q[14]``
   * - ``u_carrier.u_derot``
     - 37.2
     - ``re_cos_high_q[18]``
   * - ``u_seq``
     - 52.1
     - ``state_q[1]``
   * - ``u_capture.u_fb``
     - 104.7
     - ``reserved_q[2]``

The equalizer's worst path runs from a delay-line register through a
fan-out of 18 into a product and a chain of full adders, 25 cells deep, into
the low half of the filter accumulator.

::

   Startpoint: u_carrier.u_eq.delay_im_q[1][2]$_DFF_P_
   Endpoint: u_carrier.u_eq.filter_im_low_q[1][23]$_DFF_P_
        2    3.8   52.4   74.5   74.5 v u_carrier.u_eq.delay_im_q[1][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       18   14.4  119.5   66.6  254.9 v _084493_/Y (NOR2x1_ASAP7_75t_SL)
        1    2.2   78.5   47.4  385.2 ^ _099312_/CON (FAx1_ASAP7_75t_L)
        3    3.2   98.0   53.8  601.8 ^ _113266_/CON (FAx1_ASAP7_75t_SL)
        2    1.2   15.2   40.0  888.4 ^ _134019_/Y (XOR2x2_ASAP7_75t_SL)
                            -30.0  911.2   clock uncertainty
                            -28.5  882.7   library setup time
                                    -5.7   slack (VIOLATED)

The paths through the frame-buffer macros are not among the worst yet: the
first one into ``u_capture.u_fb`` has 104.7 ps to spare with ideal clocks.
Hold at this stage (-7.7 ps) has no meaning before the clock tree.
SLVT cells are 15.7% of the placed standard cells (11,587 of 73,357).

In run p4, with a newer carrier unit, the equalizer's worst path had 0.9 ps
to spare, and every setup path of the block met timing.
