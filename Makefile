# Receive image build and test

SHELL := /bin/bash
PYTHON ?= python3
BUILD  ?= build
# Committed seed of each grade, then three others for the release check. At 61e0545
# grade 8 seeds 3 and 4 and grade 7 seeds 1, 3 and 4 met every check, grade 8 seeds 1
# and 2 stalled in routing and grade 7 seed 2 missed hold on one arc (runs/pnr-g8, runs/pnr-g7)
SPEED  ?= 8
SEED_8 ?= 3
SEED_7 ?= 3
SEED   ?= $(SEED_$(SPEED))
SEEDS  ?= $(SEED) $(filter-out $(SEED),1 2 3 4)

RTL       = $(shell $(PYTHON) flow/files.py)
RTL_SIM   = $(shell $(PYTHON) flow/files.py --sim)
LPF       = constraints/ivus.lpf
GEN_HEX   = $(wildcard rtl/gen/*.hex)

.PHONY: ctrl-resets power-on start-arp align-variants handoff pnr-both ooc-both rates heartbeat netlist hold-plant cdc mutants test lint gen-check model-test model unit smoke faults recovery back-to-back code-commit rgmii-check rgmii-window coverage selftest long synth pack pnr pins tracker-target full clean fourstate

# CI entry point; run with -j so that synthesis overlaps the simulations
test: gen-check model-test lint pins cdc unit smoke faults recovery back-to-back code-commit ctrl-resets power-on start-arp rgmii-check hold-plant pack mutants
	@echo "make test: all stages passed"

gen-check:
	$(PYTHON) -m model.gen_constants --check

model-test:
	$(PYTHON) -m pytest -q tests/model

lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module ivus_top $(RTL_SIM)

pins:
	$(PYTHON) flow/check_pins.py $(LPF) rtl/top/ivus_top.sv

# Clock crossings and reset loads of the whole design, and a planted raw crossing and a
# planted reset load that must each fail
cdc:
	$(PYTHON) flow/cdc_check.py --out $(BUILD)/cdc --plant

unit:
	bash tb/unit/run_all.sh

smoke:
	bash tb/run_top.sh smoke

faults:
	bash tb/run_top.sh ci_faults

recovery:
	bash tb/run_top.sh ci_recovery

back-to-back:
	bash tb/run_top.sh ci_back_to_back

# Ctrl resets just after a high-band FIRE starts, between short revolutions with
# LAG_INIT beyond the lag limit, and with a low-band result held across eight lines
ctrl-resets:
	status=0; \
	bash tb/run_top.sh ci_ctrl_fire || status=1; \
	bash tb/run_top.sh ci_ctrl_pairing || status=1; \
	bash tb/run_top.sh ci_held_low || status=1; \
	exit $$status

# High-band code loads and commits in mid-traffic, then the same case with the commit
# sent a line late, which must fail on the first line of the new bank
code-commit:
	bash tb/run_top.sh ci_code_commit
	if TOP_RUN=ci_code_commit_late bash tb/run_top.sh ci_code_commit +code_step_late_tick=18 \
	  +code_step_late_us=40 > $(BUILD)/code_commit_late.log 2>&1; then \
	  echo "code-commit: the late commit was not caught"; exit 1; fi
	grep "ERROR datagram line 19 rev 1 part 0 differs" $${TOP_BUILD:-build/tb-top}/ci_code_commit_late/run.log

# Power-on reset in mid-run after loads of bank 1, every line on the default codes and weights
power-on:
	bash tb/run_top.sh ci_power_on

# Lane status through the start-up sweep, and ARP requests from two hosts during lines and a PAUSE
start-arp:
	bash tb/run_top.sh ci_start_arp

# Trained RGMII receive path at five clock delays on both grades, and with the PHY delay on
rgmii-check:
	$(PYTHON) tb/rgmii_window.py check

# Passing range of the RGMII receive insertion delay on both grades and PHY modes, outside CI
rgmii-window:
	$(PYTHON) tb/rgmii_window.py sweep --jobs 8

# Receive alignment testbench on faulty copies of its RTL, outside CI
align-variants:
	bash tb/unit/eth/align_variants.sh

# Full-length rates and the missed heartbeat, outside CI
rates:
	bash tb/run_top.sh rates_nominal
	bash tb/run_top.sh rates_fast

heartbeat:
	bash tb/run_top.sh heartbeat

# Line coverage of the RTL over the top-level cases of make test
coverage:
	bash tb/coverage.sh $(BUILD)/coverage smoke ci_faults ci_recovery ci_back_to_back ci_code_commit \
	  ci_ctrl_fire ci_ctrl_pairing ci_held_low ci_power_on ci_start_arp

selftest:
	bash tb/selftest/run_selftest.sh

long:
	bash tb/run_top.sh long

# Four-state reset run of the whole design in Icarus, outside CI
fourstate:
	FOURSTATE_OUT=$(BUILD)/fourstate bash tb/fourstate/run.sh

# Synthesis reruns only when the content of a source changes
synth:
	$(PYTHON) flow/stage.py --stamp $(BUILD)/synth/stamp \
	  --inputs $(RTL) $(GEN_HEX) flow/synth.sh flow/reset_globals.py \
	  --outputs $(BUILD)/synth/ivus_top.json \
	  --run "bash flow/synth.sh $(BUILD)/synth"

pack: synth
	bash flow/pnr.sh $(BUILD)/synth/ivus_top.json $(BUILD)/pack 1 $(SPEED) --pack-only

# Seeds run side by side because nextpnr uses one core
pnr: synth
	@for seed in $(SEEDS); do \
	  $(PYTHON) flow/stage.py --stamp $(BUILD)/pnr-g$(SPEED)-s$$seed/stamp \
	    --inputs $(BUILD)/synth/ivus_top.json $(LPF) flow/pnr.sh flow/floorplan.py flow/hold_fix.py flow/hold_check.py \
	      flow/setup_check.py flow/netlist_compare.py flow/floorplan_report.py \
	    --outputs $(BUILD)/pnr-g$(SPEED)-s$$seed/nextpnr.log $(BUILD)/pnr-g$(SPEED)-s$$seed/hold.log \
	      $(BUILD)/pnr-g$(SPEED)-s$$seed/setup.log $(BUILD)/pnr-g$(SPEED)-s$$seed/netlist.log \
	    --run "bash flow/pnr.sh $(BUILD)/synth/ivus_top.json $(BUILD)/pnr-g$(SPEED)-s$$seed $$seed $(SPEED); true" & \
	done; wait
	$(PYTHON) flow/report.py --require-pass $(foreach s,$(SEEDS),$(BUILD)/pnr-g$(SPEED)-s$(s))
	$(PYTHON) flow/cdc_check.py --routed $(BUILD)/pnr-g$(SPEED)-s$(SEED)/nextpnr.log

# Smoke case on the synthesised netlist, outside CI
netlist:
	NETLIST_OUT=$(BUILD)/netlist bash flow/netlist_sim.sh smoke

# Planted hold violations that the hold check must catch, setup on the repaired plant,
# and the unit tests of both checks
hold-plant:
	bash flow/hold_plant/run.sh $(BUILD)/hold-plant
	$(PYTHON) -m pytest -q tests/flow

# Planted faults, each in its own copy of the tree
mutants:
	$(PYTHON) flow/mutants.py run --jobs 4

# Out-of-context timing of each unit on one grade, every top side by side
OOC_DIR = $(BUILD)/ooc-g$(SPEED)
ooc:
	mkdir -p $(OOC_DIR)
	for run in hc_array lc_array hfe lfe proc_chain; do \
	  RUNS=$$run SPEED=$(SPEED) bash runs/ooc-hc-array/run.sh $(OOC_DIR)/compress > $(OOC_DIR)/$$run.log 2>&1 & \
	done; \
	for top in lane_rx link_window link_rx rec_match; do \
	  TOPS=$$top SPEED=$(SPEED) bash runs/ooc-link/run.sh $(OOC_DIR)/link > $(OOC_DIR)/$$top.log 2>&1 & \
	done; \
	for top in tracker env_cordic compounder; do \
	  TOPS=$$top SPEED=$(SPEED) bash runs/ooc-tracker/run.sh $(OOC_DIR)/tracker > $(OOC_DIR)/$$top.log 2>&1 & \
	done; \
	bash runs/ooc-eth/run.sh $(OOC_DIR)/eth 1 $(SPEED) > $(OOC_DIR)/eth_core.log 2>&1 & \
	wait
	tail -n 8 $(OOC_DIR)/*.log

# Protocol models, outside CI
model:
	bash model/murphi/run.sh

# Two frames of every scene and seed without a restart; frame 1 starts from power-on
tracker-target:
	rm -rf $(BUILD)/tracker-target
	mkdir -p $(BUILD)/tracker-target
	@for scene in points layered strut ramp; do for seed in 1 2; do \
	  $(PYTHON) -m model.frame_runs --scene $$scene --lines 512 --seed $$seed --frames 2 --workers 1 \
	    --csv $(BUILD)/tracker-target/$$scene-$$seed.csv > $(BUILD)/tracker-target/$$scene-$$seed.log 2>&1 & \
	done; done; wait
	head -q -n 1 $(BUILD)/tracker-target/points-1.csv > $(BUILD)/tracker-target/frames2.csv
	tail -q -n +2 $(BUILD)/tracker-target/*-*.csv >> $(BUILD)/tracker-target/frames2.csv
	test $$(tail -n +2 $(BUILD)/tracker-target/frames2.csv | wc -l) -eq 16
	cat $(BUILD)/tracker-target/frames2.csv

# Both grades side by side on one netlist
pnr-both: synth
	status=0; \
	$(MAKE) pnr SPEED=8 & grade8=$$!; \
	$(MAKE) pnr SPEED=7 & grade7=$$!; \
	wait $$grade8 || status=1; \
	wait $$grade7 || status=1; \
	exit $$status

ooc-both:
	$(MAKE) ooc SPEED=8
	$(MAKE) ooc SPEED=7

# Hand-off tables of doc/generated from the runs of make pnr-both, with placement-only
# runs of the seeds whose routing was stopped
handoff:
	bash flow/handoff.sh $(BUILD) $(SEED_8) $(SEED_7) $$(git rev-parse --short HEAD)

# Every result from committed files. Place and route starts first and outside the job
# slots, since it takes longest and would otherwise wait for a free slot
FULL_STAGES = test long rates heartbeat fourstate netlist coverage model tracker-target rgmii-window ooc-both
full: synth
	status=0; \
	MAKEFLAGS= $(MAKE) pnr-both > $(BUILD)/pnr-both.log 2>&1 & pnr=$$!; \
	$(MAKE) -k $(FULL_STAGES) || status=1; \
	wait $$pnr || status=1; \
	tail -n 40 $(BUILD)/pnr-both.log; \
	$(MAKE) handoff || status=1; \
	echo "make full: done, status $$status"; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr-*
