Integration notes
=================

``amble_dlm`` is delivered as a hard macro with its GDS, LEF, Liberty
timing views at the slow and fast corners, the final netlist, SPEF and the
SDC of each mode. This document gives what the chip needs to place, supply,
clock and test it. Ports, registers and resets are in :doc:`interface`.

Placement and pins
------------------

The macro is a 3:2 rectangle. Pins stand on the edges that face their
neighbours: samples on the west edge toward the tuner, the equalizer codes on
the east edge toward the equalizer control block, the register port, ``irq``,
``clk_reg`` and ``rst_reg_n`` on the north edge, and ``clk_core``,
``rst_core_n`` and the test ports on the south edge. Signal pins are on
Metal2 to Metal4. The macro may be placed in R0 or MX at the chip level.

Layers
------

The block routes on Metal1 to TopMetal1. TopMetal2 is the chip's, and the
block draws nothing on it, so chip straps on TopMetal2 may cross the macro
at any position. The chip's TopMetal2 straps must keep the kit's TM2.bR
spacing among themselves.

Supply
------

``VDD`` and ``VSS`` are brought out as vertical TopMetal1 straps across the
whole height of the macro, which are its supply pins. The chip connects them
from TopMetal2 with vias at every crossing. The static IR-drop limit of 3%
per rail is shared between the levels, because the drops add: the block's
own share is measured from feed points on its TopMetal1 straps where the
chip's TopMetal2 straps cross them, and the chip grid must keep its own drop
down to the crossings within the remainder.

Clocks and resets
-----------------

``clk_core`` enters at the middle of the south edge. Its insertion delay
inside the block is at most 2.7 ns at the slow corner, SRAM clock pins
included, so that the chip can balance the block with the tuner and the
equalizer control block. In test mode the register domain runs on
``clk_core`` through the clock mux, whose ``clk_core`` input taps the tree
where the register domain's registers land at ``clk_core``'s mean arrival. ``clk_reg`` is asynchronous to ``clk_core``. Both
resets may be asserted at any time and must be held low for at least 400 ns.

Port timing
-----------

The port budgets of :doc:`interface` count from the mean clock arrival at the
block's registers and assume a ``sg13g2_buf_4`` driving each input and a
short route of 5 fF on each output. Every output comes straight from a flop.

Test
----

``test_mode`` is 1 in every test mode. It selects ``clk_core`` as the
register-port clock and bypasses the reset synchronizers, so the reset ports
drive the flops directly. ``scan_en`` shifts eight balanced chains from
``scan_in[7:0]`` to ``scan_out[7:0]`` at up to 25 MHz. Every flop is a scan
flop, and the clock gates pass the clock while ``scan_en`` is 1. The SRAMs'
BIST ports are tied off inside the block.
