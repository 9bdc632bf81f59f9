.PHONY: signoff signoff-tile signoff-top

# every level from its sources to GDS, the sign-off command on each, then the project's own checks;
# SIGNOFF_FLAGS=--record writes each level's figures into runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: signoff-top checks ir-report flat-timing hierarchy-skew

signoff-tile: views-tile
	signoff run signoff/rls_tile.toml -j $(THREADS) $(SIGNOFF_FLAGS)

signoff-top: signoff-tile finish-top
	signoff run signoff/rls_solver.toml -j $(THREADS) $(SIGNOFF_FLAGS)
