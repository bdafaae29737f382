FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# CONTENT STAMPS
# The checkout is laid anew each session while build/ survives, so file dates say nothing.
# $(call content_stamp,STAMP,FILES,TEXT) hashes the names and contents of FILES and the TEXT
# into STAMP, and rewrites STAMP only when that hash changes. A stage that depends on its stamp
# is therefore redone after a real edit of its inputs and never after a fresh checkout.
define content_stamp
$(shell mkdir -p $(dir $(1)) && \
  { echo '$(strip $(3))'; for f in $(sort $(2)); do echo "$$f"; cat "$$f" 2>/dev/null || echo missing; done; } \
  | sha256sum > $(1).new.$$$$ && \
  if cmp -s $(1).new.$$$$ $(1); then rm -f $(1).new.$$$$; else mv -f $(1).new.$$$$ $(1); fi)$(1)
endef

# ORFS SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the list goes on the command line. DFFHQx4 is added
# because it has no scan twin, and the flops are swapped to SDFH by the project's scan script.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# $(call orfs_synth,CONFIG,WORK_HOME,THREADS) runs yosys through the stock scripts from scratch.
# Each step is a make of its own, because a parallel make would run the goals of one call together.
orfs_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) \
  NUM_CORES=$(3) \
  BTAG_ROOT=$(CURDIR) \
  DONT_USE_CELLS='$(ORFS_DONT_USE)' \
  $(4)

define orfs_synth
$(call orfs_make,$(1),$(2),$(3),clean_synth)
$(call orfs_make,$(1),$(2),$(3),do-yosys-canonicalize)
$(call orfs_make,$(1),$(2),$(3),do-yosys)
endef

# OPENROAD STAGES
# $(call openroad_stage,THREADS,SCRIPT,LOG,ENVIRONMENT) runs one project stage and fails with the script.
openroad_stage = mkdir -p $(dir $(3)) && env $(4) /usr/bin/time -f '$(notdir $(3)) %e s' -a -o $(dir $(3))times.txt \
  openroad -threads $(1) -no_init -no_splash -exit -log $(3) $(2)
