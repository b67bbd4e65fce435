Integration notes
=================

Huntly-MLSE is delivered as one hard block, ``mlse_top``, with its 12 tiles inside. These notes collect what
chip integration needs beyond the interface document. They describe the trial netlist: the block is not
signed off, and the figures below come from placed databases without clock trees.

Outline and pins
----------------

The die is 98 + 4 T wide and 48 + 3 T tall for a tile of side T, 629 x 447 um with the 132.8 um tile of the
current flow. The sample and decision pins of each lane sit on the west and east edges in the band of its
tile's row, the configuration, response and scan pins on the south edge, and ``clk`` and ``rst_n`` at the
middle of the west edge. Signals use M1 to M7. M8 and M9 carry power only, as a mesh with bump sites on a
50 um grid, supply and ground alternating.

Clock and reset
---------------

``clk`` must be the core clock at 889 ps in functional mode and may be up to 100 MHz in scan shift. The block
balances its own tree against the tiles' insertion delay; that tree is not built yet, so the insertion delay
at the ``clk`` pin is not known. ``rst_n`` may be asserted asynchronously, must stay low for at least two
cycles, and is released through the block's own synchronizer. After every reset the host sends one NOP
packet and waits for the RESYNC response (interface, Reset).

Scan
----

There are 14 chains: chain k of 0 to 11 runs through tile k (about 5,200 flops), chains 12 and 13 through the
top's own flops. The kit's scan flop has only an inverted output, so a chain inverts at some flops. The
inversion pattern and the exact chain lengths are written by the flow with the final netlists and are not
given here yet. ``scan_enable`` and ``test_mode`` must be 0 in functional mode.

Power
-----

Idle power (all valids low, configuration quiet, clock running) and full-load power are to be measured on
the final netlists with the bench's idle and workload runs. Neither has been measured yet.
