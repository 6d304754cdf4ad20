Integration notes
=================

``acq`` is a flat hard block for the demodulator's chip top. These notes
list what the top must provide and what it can rely on. Port timing,
registers and reset behaviour are in the interface document
(*Blusher-ACQ interface*).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - shift
     - what the top provides
   * - ``clk_core``
     - 1.0625 GHz
     - 200 MHz
     - chip PLL, entering on M6 at the middle of the west edge
   * - ``clk_cfg``
     - 531.25 MHz
     - 200 MHz
     - ``clk_core`` divided by two, rising edges aligned with
       ``clk_core`` at the block's pins
   * - ``clk_cap``
     - 720 MHz
     - 200 MHz
     - channelizer PLL, asynchronous to the other two

The top balances every demodulator tile to an insertion delay of 350 ps.
The block's own insertion delay, scheduled sinks included, must stay
within that figure at SS, and ``clk_cfg`` is balanced inside the block to
the mean arrival of ``clk_core``. Because ``clk_cfg`` is timed as a
synchronous copy of ``clk_core``, the divider at the top must keep its
output edge within the skew that the block's port budgets assume.

Resets
------

The three resets are active low and asynchronous. Each is synchronized
inside the block, and each must last at least 8 cycles of its own clock.
They may be asserted in any order and alone. The channel selection at the
channelizer is software's job: the engine takes whatever ``cap_data``
carries while it captures.

Scan
----

In test the block has 16 scan chains, each inside one clock domain, from
``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` must be 1 throughout test
and 0 in function, where ``scan_out`` is held at 0. ``scan_en`` selects
shift and opens every clock gate. The scan flops have only an inverted
output, so each chain inverts the data that passes through it an odd or
even number of times, as the chain lengths in the scan report state.

Power
-----

The block's supply pins are on M9 (VDD and VSS). Signals use M1 to M7
only, and M8 and M9 carry power. The static IR drop limit of 3% per rail
is the block's share. The drop in the top's grid adds to it, so the top
must budget its own share on top of the block's.

SRAM timing
-----------

Every SRAM macro has only a typical Liberty view. Timing figures through
the macros carry a 10% derate and are estimates until characterised views
exist.
