Run r5: macro clock hangs and the frame-buffer trim
===================================================

Run r5 was the first routed layout of the changed RTL, made from the
working tree between commits 451687f and ebf96f0 while the carrier's
measuring pass was still uncommitted. Routing, the ECO stage's timing and
the limits were clean, but ``make clock-report`` failed at SS:

::

   clk_core unscheduled skew (ps)               84.7 over 11566 sinks          MISS

The earliest unscheduled sink was symbol RAM bank 0 at 200.1 ps and the
latest the context RAM at 284.8 ps. Each single macro hangs from the tree
net whose arrival comes nearest the mean register arrival, and the clock
tree stage's own log showed that no net came near enough:

::

   u_ctx_store.u_ram.u_macro/clk target 237.4 achieved 278.4
   u_sym_store.g_bank\[0\].u_ram.u_macro/clk target 237.4 achieved 211.8

The frame-buffer lead was also off, at -24.1 ps against the intended -60.
The trim on global routes stepped the group buffer down from ``BUFx6f``
(-63.5 ps, 3.5 ps too early) to ``BUFx4`` (-19.8 ps), back up and down
again, and stopped on ``BUFx4`` when its six steps ran out.

Two changes followed (commits ebf96f0 and ffb726d). Where no tree net comes
nearer, an early macro gets a ``BUFx4`` ahead of its hang buffer and a late
one a larger hang buffer, for up to ten passes. The trim tries each size
once, allows 5 ps past the lead, and keeps the size that missed by less.
The first layout with the change (run r6, working tree at ebf96f0) and the
sign-off layout of run r7 gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r5
     - r6
     - r7
   * - ``clk_core`` unscheduled skew, SS (ps)
     - 84.7
     - 30.7
     - 44.2
   * - ``clk_core`` unscheduled skew, FF (ps)
     - not read
     - 18.9
     - 26.3
   * - frame-buffer offset, SS (ps)
     - -24.1
     - -59.1 on global routes
     - -72.3 on global routes, -67.4 extracted
   * - context RAM, target and achieved at placement (ps)
     - 237.4, 278.4
     - 232.8, 225.1
     - 242.5, 245.0
   * - symbol RAM bank 0, target and achieved at placement (ps)
     - 237.4, 211.8
     - 232.8, 232.6
     - 242.5, 245.5

In run r7 the trim on global routes read -81.2 ps with ``BUFx8``, -72.3 ps
with ``BUFx6f`` and -28.9 ps with ``BUFx4``, and kept ``BUFx6f``, which
missed its window (-65 to -45 ps) by less. Extraction read the group 4.9 ps
later than the global-route estimate, so the achieved offset is -67.4 ps at
SS and -49.7 ps at FF. That is within the +-100 ps limit but 7.4 ps past
the intended lead at SS. A ``BUFx4`` ahead of the ``BUFx6f`` group buffer
would have come nearer, and the trim does not try that when a smaller size
is still untried. The figures through the macros rest on their
typical-only views and are estimates.
