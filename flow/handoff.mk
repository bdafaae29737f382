ENGINE_BUILD ?= build/cone_engine
ENGINE_LEF ?= $(ENGINE_BUILD)/views/cone_engine.lef
ENGINE_GDS ?= $(ENGINE_BUILD)/final.gds
ENGINE_ODB ?= $(ENGINE_BUILD)/final.odb
TOP_LEF ?= $(TOP_BUILD)/views/btag_top.lef
TOP_GDS ?= $(TOP_BUILD)/final.gds
TOP_ODB ?= $(TOP_BUILD)/final.odb
ABSTRACT := build/checks/abstract
ABSTRACT_FAULT := $(ABSTRACT)/fault
ABSTRACT_TOP := build/checks/abstract_top
ABSTRACT_TOP_FAULT := $(ABSTRACT_TOP)/fault
FAULT_REMOVED_PIN ?= seed_valid
FAULT_MOVED_PIN ?= score_valid
FAULT_REMOVED_TOP_PIN ?= clu_in_data[0]
# The top obstructs every layer, because it routes up to M7 and its mesh reaches M9.
ABSTRACT_TOP_ENV = ABSTRACT_CELL=btag_top ABSTRACT_ODB=$(TOP_ODB) \
  OBSTRUCTED_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9" EMPTY_LAYERS=""
ABSTRACT_TOP_SECONDS := 3600
abstract_check = ABSTRACT_LEF=$(1) ABSTRACT_GDS=$(2) ABSTRACT_ODB=$(ENGINE_ODB) WORK=$(3) \
  $(or $(PYTHON_EXE),python3) scripts/abstract_check.py > $(3).log 2>&1

.PHONY: check-abstract check-abstract-fault check-abstract-top check-abstract-top-fault

# ENGINE ABSTRACT
check-abstract: $(ENGINE_LEF) $(ENGINE_GDS) $(ENGINE_ODB)
	ABSTRACT_LEF=$(ENGINE_LEF) ABSTRACT_GDS=$(ENGINE_GDS) ABSTRACT_ODB=$(ENGINE_ODB) WORK=$(ABSTRACT) \
	  $(or $(PYTHON_EXE),python3) scripts/abstract_check.py

# The check must reject a LEF without one signal pin, without its M5 obstruction, with a pin one
# M4 track off, one site too wide or with a statement that it does not read, a GDS with a shape
# on M6 and a missing GDS. The good inputs must pass first, so that each rejection is the fault's
# own.
check-abstract-fault: $(ENGINE_LEF) $(ENGINE_GDS) $(ENGINE_ODB)
	rm -rf $(ABSTRACT_FAULT)
	mkdir -p $(ABSTRACT_FAULT)
	$(call abstract_check,$(ENGINE_LEF),$(ENGINE_GDS),$(ABSTRACT_FAULT)/clean)
	sed '/^ *PIN $(FAULT_REMOVED_PIN) *$$/,/^ *END $(FAULT_REMOVED_PIN) *$$/d' $(ENGINE_LEF) > $(ABSTRACT_FAULT)/no_pin.lef
	if $(call abstract_check,$(ABSTRACT_FAULT)/no_pin.lef,$(ENGINE_GDS),$(ABSTRACT_FAULT)/no_pin); then \
	  echo "the abstract check passed a LEF without $(FAULT_REMOVED_PIN)"; exit 1; fi
	grep -qxF "FAIL pins: terminal $(FAULT_REMOVED_PIN) has no LEF pin" $(ABSTRACT_FAULT)/no_pin.log
	awk -v layer=M5 -f tests/cases/drop_obs_layer.awk $(ENGINE_LEF) > $(ABSTRACT_FAULT)/no_m5_obs.lef
	if $(call abstract_check,$(ABSTRACT_FAULT)/no_m5_obs.lef,$(ENGINE_GDS),$(ABSTRACT_FAULT)/no_m5_obs); then \
	  echo "the abstract check passed a LEF without its M5 obstruction"; exit 1; fi
	grep -q "^FAIL obstruction: OBS layers M1 M2 M3 M4, expected M1 M2 M3 M4 M5$$" $(ABSTRACT_FAULT)/no_m5_obs.log
	grep -q "^FAIL obstruction: M5 has .* um2 of GDS metal outside OBS and the pins" $(ABSTRACT_FAULT)/no_m5_obs.log
	awk -v pin=$(FAULT_MOVED_PIN) -v dy=0.048 -f tests/cases/move_pin.awk $(ENGINE_LEF) > $(ABSTRACT_FAULT)/moved_pin.lef
	if $(call abstract_check,$(ABSTRACT_FAULT)/moved_pin.lef,$(ENGINE_GDS),$(ABSTRACT_FAULT)/moved_pin); then \
	  echo "the abstract check passed $(FAULT_MOVED_PIN) one track off"; exit 1; fi
	grep -qF "FAIL pins: $(FAULT_MOVED_PIN) on M4 differs from the database by " $(ABSTRACT_FAULT)/moved_pin.log
	grep -qF "FAIL gds: signal pin $(FAULT_MOVED_PIN) lacks GDS metal under " $(ABSTRACT_FAULT)/moved_pin.log
	awk '$$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 0.054) } { print }' $(ENGINE_LEF) > $(ABSTRACT_FAULT)/wide.lef
	if $(call abstract_check,$(ABSTRACT_FAULT)/wide.lef,$(ENGINE_GDS),$(ABSTRACT_FAULT)/wide); then \
	  echo "the abstract check passed a LEF one site too wide"; exit 1; fi
	grep -q "^FAIL size: LEF SIZE " $(ABSTRACT_FAULT)/wide.log
	sed '0,/^ *RECT /s//      PATH /' $(ENGINE_LEF) > $(ABSTRACT_FAULT)/path.lef
	if $(call abstract_check,$(ABSTRACT_FAULT)/path.lef,$(ENGINE_GDS),$(ABSTRACT_FAULT)/path); then \
	  echo "the abstract check passed a LEF with a PATH that it does not read"; exit 1; fi
	grep -q "^FAIL lef: .*: unparsed statement.*: PATH " $(ABSTRACT_FAULT)/path.log
	$(or $(PYTHON_EXE),python3) tests/cases/upper_metal.py $(ENGINE_GDS) $(ABSTRACT_FAULT)/upper_metal.gds
	if $(call abstract_check,$(ENGINE_LEF),$(ABSTRACT_FAULT)/upper_metal.gds,$(ABSTRACT_FAULT)/upper_metal); then \
	  echo "the abstract check passed a GDS with a shape on M6"; exit 1; fi
	grep -q "^FAIL upper layers: M6 holds 1 shape in the GDS$$" $(ABSTRACT_FAULT)/upper_metal.log
	if $(call abstract_check,$(ENGINE_LEF),$(ABSTRACT_FAULT)/absent.gds,$(ABSTRACT_FAULT)/absent); then \
	  echo "the abstract check ran without a GDS"; exit 1; fi
	grep -q "^FAIL inputs: $(ABSTRACT_FAULT)/absent.gds is missing or empty$$" $(ABSTRACT_FAULT)/absent.log
	echo "the abstract check rejects every bad input"

# TOP ABSTRACT
# The top GDS holds four engines, so the check gets a time limit and its seconds and peak memory
# by part are printed after it.
check-abstract-top: $(TOP_LEF) $(TOP_GDS) $(TOP_ODB)
	rm -f $(ABSTRACT_TOP)/summary.txt $(ABSTRACT_TOP)/times.txt
	status=0; \
	$(ABSTRACT_TOP_ENV) ABSTRACT_LEF=$(TOP_LEF) ABSTRACT_GDS=$(TOP_GDS) WORK=$(ABSTRACT_TOP) \
	  timeout $(ABSTRACT_TOP_SECONDS) $(or $(PYTHON_EXE),python3) scripts/abstract_check.py || status=$$?; \
	[ $$status -ne 124 ] || echo "FAIL abstract: no end after $(ABSTRACT_TOP_SECONDS) s"; \
	cat $(ABSTRACT_TOP)/times.txt || status=1; \
	exit $$status

# The top's LEF without one cluster-bus input must fail on that pin alone. The clean check runs
# first, so that the rejection is the fault's own.
check-abstract-top-fault: check-abstract-top
	rm -rf $(ABSTRACT_TOP_FAULT)
	mkdir -p $(ABSTRACT_TOP_FAULT)
	awk -v pin='$(FAULT_REMOVED_TOP_PIN)' -f tests/cases/drop_pin.awk $(TOP_LEF) > $(ABSTRACT_TOP_FAULT)/no_pin.lef
	if $(ABSTRACT_TOP_ENV) ABSTRACT_LEF=$(ABSTRACT_TOP_FAULT)/no_pin.lef ABSTRACT_GDS=$(TOP_GDS) WORK=$(ABSTRACT_TOP_FAULT)/no_pin \
	  timeout $(ABSTRACT_TOP_SECONDS) $(or $(PYTHON_EXE),python3) scripts/abstract_check.py > $(ABSTRACT_TOP_FAULT)/no_pin.log 2>&1; then \
	  echo "the abstract check passed a top LEF without $(FAULT_REMOVED_TOP_PIN)"; exit 1; fi
	grep -qxF "FAIL pins: terminal $(FAULT_REMOVED_TOP_PIN) has no LEF pin" $(ABSTRACT_TOP_FAULT)/no_pin.log
	grep -qxF "FAIL abstract: 1 failure" $(ABSTRACT_TOP_FAULT)/no_pin.log
	echo "the abstract check rejects a top LEF without $(FAULT_REMOVED_TOP_PIN)"
