# mlse_top additions to the Makefile, for LEVEL=mlse_top

# The tile is a macro at this level. Its views, written by the tile flow, are inputs of every OpenROAD stage,
# so that new views place the top again.
TILE_VIEWS ?= build/mlse_tile/views
export TILE_VIEWS
SETTINGS += $(TILE_VIEWS)/mlse_tile.lef $(TILE_VIEWS)/mlse_tile_slow.lib $(TILE_VIEWS)/mlse_tile_fast.lib \
	$(TILE_VIEWS)/mlse_tile_slow.insertion $(TILE_VIEWS)/mlse_tile_fast.insertion

# files that the stage scripts source, which the stamps would otherwise miss
ECO_INPUTS += flow/eco/reroute.tcl flow/mlse_top/clock_window.tcl
# The ECO stage reads the window on the tiles' boundary registers from the tile's figures.
ECO_INPUTS += $(TILE_VIEWS)/mlse_tile_slow.boundary $(TILE_VIEWS)/mlse_tile_fast.boundary
SETTINGS += $(addprefix flow/mlse_top/,top.tcl tiles.tcl clock_root.tcl bumps.tcl scan_chains.tcl)

# CI: the top's netlist with the tiles as black boxes, for the early sign-off run, in a folder of its own
.PHONY: ci-top
ci-top:
	$(MAKE) synth LEVEL=mlse_top BUILD=build/mlse_top/ci SYNTH=build/mlse_top/ci/synth

# The top's GDS takes the tile's own, streamed by the tile flow.
GDS_EXTRA_LEFS := $(TILE_VIEWS)/mlse_tile.lef
GDS_EXTRA_CELLS := build/mlse_tile/11_eco.gds
