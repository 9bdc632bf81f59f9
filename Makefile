# Tartan-RLS build: model, simulation, synthesis, layout and sign-off of rls_tile and rls_solver.
# Every result lands under build/, which is rebuilt from the committed files.

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all model sim sim-tile sim-top synth place route gds signoff ci clean

all: finish-top

include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)

clean:
	rm -rf $(BUILD)/*
