Tile, first synthesis of the whole RTL
======================================

The first Yosys synthesis of the complete ``mlse_tile`` (flow/synth/synth.tcl, ABC on SS LVT at a 720 ps
target) gave::

    52275 6.95E+03 cells
     5191 1.51E+03   DFFHQNx1_ASAP7_75t_L
       39   10.235   ICGx1_ASAP7_75t_L
    Chip area for module '\mlse_tile': 6946.276500

The plan had 24,000 cells. The front end alone is about 26,000 (projection 11,300, terms 9,900, bank copies
4,600), the metric array 17,000 and the four ACS units 10,900. Each of these was built for the clock with
carry-save trees, one-hot selects and the 16 candidate path metrics of each ACS, and every flop brings an
output inverter, since the kit's DFFHQN has only QN.

Decision: with about 52,000 cells a tile, 12 tiles (about 640,000 cells with the top) come nearest the planned
396,000 of the allowed 12 to 16, so ``TILES`` is 12. The locked throughput goal of 13.16 pairs per cycle is for
16 tiles and stands in signoff/pending with the measured 9.882. The specification's sizes were corrected
(a 128 um tile, a 610 x 432 um die). A later resynthesis after an Icarus-only change of the projection
module's declarations gave 52,006 cells and 6,917 um^2.

Not done: an area-oriented mapping of the off-loop logic, which could lower the count but would not bring the
tile near 24,000.
