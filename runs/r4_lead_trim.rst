Frame-buffer lead trimmed on global routes
==========================================

The clock tree stage sets the frame-buffer group's lead on placement
estimates. In run r2 the group then led the mean register arrival by
62.4 ps at SS after routing, 2.4 ps more than the 60 ps that the stage
intended. Run r3 aimed 10 ps inside the lead instead of 5, and led by
64.1 ps, further out still: the stage had picked a smaller group buffer
(``BUFx8`` behind one chain buffer, where r2 had a ``BUFx16f`` behind two),
whose long net the placement estimate reads even faster than extraction.
The sign-off of r3 was stopped once this was seen.

The group's offset in r3 read as follows, with the same netlist and tree:

::

   STAGE routed_global fb 200.2 regs 266.8 offset -66.6
   STAGE final fb 185.4 regs 249.5 offset -64.1

Global-route estimates came within 2.5 ps of extraction and erred early, so
run r4 trims the group in the global routing stage. The stage measures the
group's offset on its own estimates and takes one step at a time, a size of
the group buffer or one more ``BUFx4`` ahead of it, until the group leads
by at most the intended 60 ps and by no less than 45 ps:

::

   frame-buffer offset on global routes: -66.5 ps
   frame-buffer offset on global routes: -57.3 ps
   frame_buffer on global routes: offset -57.3 ps, group buffer BUFx6f_ASAP7_75t_L, 0 trim buffers

A first version of the trim aimed at a window of 10 ps and swung between
``BUFx6f`` (-57.3 ps) and ``BUFx4`` (-13.4 ps), which cannot drive the
group's net. The window is now 15 ps wide, which the ``BUFx6f`` meets.

.. list-table::
   :header-rows: 1

   * - figure, after routing
     - r2
     - r3
     - r4
   * - frame-buffer offset at SS (ps, estimate)
     - -62.4
     - -64.1
     - -58.4
   * - frame-buffer offset at FF (ps, estimate)
     - -39.8
     - -46.4
     - -46.3
   * - ``clk_core`` insertion at SS (ps)
     - 271.9
     - 271.1
     - 270.7
   * - ``clk_core`` skew at SS (ps)
     - 58.5
     - 58.4
     - 57.8
   * - setup WNS, func, SS (ps, flow)
     - +28.7
     - +27.1
     - +27.0
   * - hold WNS, FF (ps, flow)
     - +7.8
     - +7.7
     - +7.0
   * - router markers
     - 0
     - 0
     - 0

The offsets rest on the macros' typical-only views and are estimates.
