# Equivalence of the last netlist of the placement flow against the RTL. The scan
# outputs come off both designs and scan_en is held at 0, so the proof covers the
# function with the chains idle. The checker refuses paths through symbolic links and
# inputs in its working folder, so it runs in the real folder with inputs one below.

EQUIV_DIR = $(RESULTS)/equivalence
comma = ,
empty =
space = $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB_FILES),'$(lib)'))

equivalence: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/passed: $(RESULTS)/placed.odb $(VERILOG_FILES) $(EQUIV_JOB_TEMPLATE) $(PROJECT_ROOT)/tools/remove_port.py
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(EQUIV_REF_CMD) --top $(DESIGN_NAME) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port $(SCAN_OUT_PORT) --findings $(EQUIV_DIR)/inputs/findings.txt \
	  -o $(EQUIV_DIR)/inputs/reference.v $(VERILOG_FILES)
	python3 $(PROJECT_ROOT)/tools/remove_port.py $(SCAN_OUT_PORT) $(RESULTS)/placed.v > $(EQUIV_DIR)/inputs/placed.v
	cp -r $(RESULTS)/stages $(EQUIV_DIR)/inputs/stages
	sed -e "s|LIBERTY_FILES|$(EQUIV_LIBS)|" -e "s|THREADS|$(NUM_CORES)|" $(EQUIV_JOB_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQUIV_CMD) job.yaml 2>&1 | tee $(LOGS)/eqcheck.log
	touch $@
