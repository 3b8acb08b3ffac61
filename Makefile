PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

WORK ?= build/flow
THREADS ?= 8
TAPS ?= 4
STAGE_SETTINGS = --work $(WORK) --threads $(THREADS) --set TAPS=$(TAPS) $(if $(VERILOG_FILES),--set 'VERILOG_FILES=$(VERILOG_FILES)')
RESULTS = $(WORK)/results/asap7/ddrs/base

.PHONY: synth floorplan place check-floorplan early cts route gds signoff clean-flow

synth:
	$(PYTHON) flow/stage.py synth $(STAGE_SETTINGS)

floorplan: synth
	$(PYTHON) flow/stage.py floorplan $(STAGE_SETTINGS)

place: floorplan
	$(PYTHON) flow/stage.py place $(STAGE_SETTINGS)

check-floorplan: place
	openroad -python -no_init -exit -threads $(THREADS) scripts/check_floorplan.py --results $(RESULTS)

early: place
	signoff run signoff/ddrs.toml --early $(RESULTS)/3_place.odb

# shift through every chain of the placed netlist
scan-shift: place
	DDRS_ODB=$(RESULTS)/3_place.odb DDRS_NETLIST=$(RESULTS)/3_place.v openroad -no_init -exit scripts/write_netlist.tcl
	$(PYTHON) scripts/scan_shift_check.py --netlist $(RESULTS)/3_place.v --chains $(RESULTS)/scan_chains.json

# the continuous-integration checks, as .ci/run calls them
ci:
	bash scripts/ci.sh

cts: place
	$(PYTHON) flow/stage.py cts $(STAGE_SETTINGS)

# the product's Vt mix on the latest database
vt-mix: cts
	openroad -python -no_init -exit scripts/vt_mix.py $(RESULTS)/4_cts.odb

# later stages are not scripted yet; they fail rather than pass empty
route gds signoff:
	@echo "make $@: not built yet, the flow is scripted through the clock tree (make cts)"
	@exit 1

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports $(WORK)/stamps
