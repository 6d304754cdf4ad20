Constraints held to the limits before routing
=============================================

The first ``signoff run --early`` on a placed layout failed three checks.
That run used a small development netlist with the block's ports and
macros, placed and stitched as in the flow, and the next one the RTL with
the carrier unit left out.

::

   FAIL  exceptions   1 of 3 items passed
           fail reasons: 2 of 13 exceptions have no reason ... set_max_delay at constraints/func.sdc:75
   FAIL  constrained  18 of 19 items passed
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
   FAIL  sdc          19 of 22 items passed
           fail derate/func: ... derated 0% on the whole design (at least 5%)

The derates had been set by the flow, not by the constraints, so sign-off
did not see them. Both SDC files now set 5% early and late, and 10% on the
four macros, which have only a typical view. The reason for the held-time
exception stood above a ``set`` command instead of the exception. In
function ``scan_in`` had a false path but no input delay, so its paths did
not exist and the false path matched nothing.

With an input delay on ``clk_core`` for every ``scan_in``, the next run
found the chain heads of ``clk_cap`` and ``clk_cfg`` reached from a
``clk_core`` port.

::

   fail crossings/func: clk_core to clk_cfg: no bound on the paths to u_cfg.rate_q[5][2]$_SDFFE_PP0P_/SI;
        clk_core to clk_cap: no bound on the paths to u_capture.u_ingress.fifo_wdata_q[5]$_DFFE_PP_/SI

Each ``scan_in`` is now referred to the clock of its own chain, as in shift
(chain 0 ``clk_cap``, chain 1 ``clk_cfg``, chains 2 to 15 ``clk_core``).
The run on the full netlist then passed every check that an early run
makes.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - full netlist
   * - exceptions
     - 1 of 3
     - 3 of 3
   * - constrained
     - 18 of 19
     - 19 of 19
   * - sdc
     - 19 of 22
     - 22 of 22
   * - placement (taps)
     - 2 of 2
     - 2 of 2

An early run leaves out slack, clock latencies and what a port delay
counts from, so the port budgets with ``at_mean_arrival`` are first judged
after the clock tree.
