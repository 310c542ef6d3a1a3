Integration notes
=================

Ganderet-ROU is one hard block, ``rou_top``, with four instances of the hardened
slice ``rou_slice`` inside it. The NPU places two of them, one per half of the
thread array. Each is a square of about 242 um (an estimate until the first
synthesis, fixed at RTL freeze) and brings its clock tree from the
``core_clk`` pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and pin
   * - ``core_clk``
     - 900 MHz in ``func``, 100 MHz in ``shift``
     - chip clock spine, pin at the exact middle of the south edge
   * - ``cfg_clk``
     - 100 MHz
     - asynchronous to ``core_clk``, south edge

The block's H-tree runs from the ``core_clk`` pin to the four slices, and any
flop and SRAM clock pin is reached in 595 ps or less, with 100 ps or less of skew
inside the block. The chip's spine must deliver ``core_clk`` to the pin with its
skew budget, because the block's port budgets are taken against the mean
clock arrival at the block's port registers. Setup uncertainty is 33 ps and hold
uncertainty 8 ps.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through synchronizers, so the chip may drive them from any
source. ``core_rst_n`` must stay low for at least 8 ``core_clk`` cycles and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. A core reset drops all packets
inside the block, so the dispatcher must treat all tags outstanding at a core
reset as void, and software must write ``CTRL.enable`` and ``HEAD_TIMEOUT``
again. A cfg reset alone leaves traffic running. The full rules are in the Port
and register interface, Resets.

Modes
-----

In ``func``, ``scan_en`` and ``test_mode`` are held at 0. In ``shift`` both are
1, ``core_clk`` runs at 10 ns and the ``cfg_clk`` domain is clocked from
``core_clk``. ``test_mode`` may change only while both resets are asserted, and
both resets must be asserted after a shift before ``func`` starts. The block has
36 scan chains (``scan_in[35:0]``, ``scan_out[35:0]``), which shift together and
are balanced to within 10% of their mean length.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Budget outside the block
   * - south
     - clocks, resets, dispatch and tag, register port, test
     - 445 ps for dispatch and tag, 4 ns on ``cfg_clk`` for the register
       port, 4 ns in ``shift`` for test
   * - west
     - completion ports 0 to 3
     - 555 ps
   * - east
     - completion ports 4 to 7
     - 555 ps
   * - north
     - release
     - 500 ps

Pins lie within the span of the spine's arms on each edge. The completion pins
are on M4 and M6, and the south and north pins on M5 and M7. Inside the block,
signals route on M1 to M7. M8 and M9 carry the block's power mesh, which is fed
from the bump array over the block. The block was analysed with a 9 by 9 array
of 16 um bumps at a 30 um pitch, centred on the die, VDD and VSS alternating
like a checkerboard on the M9 straps; a chip whose bumps over the block are
sparser must check the drop again. The block's static IR drop budget is 3% per
rail, of which the top level takes 2% and each slice 1%.

Throughput to plan for
----------------------

The block makes one release per cycle (900 Mpkt/s) when flows spread over two or
more slices, and takes one completion per slice per cycle. One slice alone is
limited to 450 Mpkt/s, so traffic whose flow identifiers all fold into one slice
runs at half rate. One full slice stops all dispatch until it releases parents.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - ``rou_top`` with the four slices merged in
   * - LEF
     - abstract of ``rou_top`` with its pins and obstructions
   * - Liberty
     - timing views of ``rou_top`` at SS and FF
   * - netlist
     - the routed Verilog netlist of ``rou_top`` and ``rou_slice``
   * - SPEF
     - extracted parasitics of both levels
   * - SDC
     - constraints of ``rou_top`` for ``func`` and ``shift``
   * - databases
     - the routed slice and top databases
   * - clock
     - the H-tree script and its tap-arrival report at each corner
   * - budgets
     - the slice port budgets
   * - power
     - idle and full-load power from the testbench's ``idle`` and ``workload``
       runs

The Makefile builds these views from a clean checkout. Until the block is signed
off, the figures in the README are the latest measured ones and the open items
are listed there.
