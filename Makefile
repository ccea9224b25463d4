# Biyar-AMO build

LEVELS     := amo_bank amo_order amo_slice
PARTITIONS := amo_bank amo_order

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= /opt/signoff

.PHONY: all
all: synth

.SECONDEXPANSION:

include tools/tools.mk

# RTL of each level, as its design file lists it
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
RTL_amo_bank  := $(call design_files,amo_bank)
RTL_amo_order := $(call design_files,amo_order)
RTL_amo_slice := $(call design_files,amo_slice)

# Constraints that synthesis reads, with the files they source
SDC_INPUTS_amo_bank  := constraints/amo_bank.func.sdc constraints/partition_budgets.sdc
SDC_INPUTS_amo_order := constraints/amo_order.func.sdc constraints/partition_budgets.sdc
SDC_INPUTS_amo_slice := constraints/amo_slice.func.sdc

# Netlists and constraints for the layout flow
NETLIST_amo_bank  := build/amo_bank/synth.v
NETLIST_amo_order := build/amo_order/synth.v
NETLIST_amo_slice := build/amo_slice/synth.v
SDC_amo_bank      := constraints/amo_bank.func.sdc
SDC_amo_order     := constraints/amo_order.func.sdc
SDC_amo_slice     := constraints/amo_slice.func.sdc

# Stage keys
# A key file holds a hash of the stage's inputs and command. It is rewritten only
# when the hash changes, so a stage is redone when content changes, not dates.
# The next hash goes to a file of the shell's own, because make calls that run
# side by side check the same keys.
define write_key
	@mkdir -p $(@D)
	@next=$@.$$$$; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$next; \
	  if cmp -s $$next $@; then rm $$next; else mv $$next $@; fi
endef

.PHONY: FORCE
.PRECIOUS: build/synth/%/inputs.key build/equiv/%/inputs.key
FORCE:

# Synthesis
# The top reads each partition's slow timing view once the layout flow has
# written it, and takes the partition as a black box without arcs before that.
PARTITION_VIEWS := $(wildcard $(foreach block,$(PARTITIONS),build/$(block)/abstract_slow.lib))
SRAMS           := fakeram_256x128 fakeram7_256x32
SYNTH_OPTIONS_amo_bank  := $(addprefix -macro ,$(SRAMS)) -reset core_rst_n
SYNTH_OPTIONS_amo_order := $(addprefix -macro ,$(SRAMS)) -reset core_rst_n
SYNTH_OPTIONS_amo_slice := $(addprefix -macro ,$(SRAMS)) $(addprefix -blackbox ,$(PARTITIONS)) $(addprefix -lib ,$(PARTITION_VIEWS)) \
  -reset core_rst_n -reset hresetn
SYNTH_EXTRA_amo_slice   := $(PARTITION_VIEWS)

synth_command = $(SYNTH_RUN) -top $(1) -out build/synth/$(1) -netlist build/$(1)/synth.v \
  -sdc constraints/$(1).func.sdc -files build/synth/$(1)/files.f $(SYNTH_OPTIONS_$(1))

build/synth/%/inputs.key: FORCE
	$(call write_key,$(RTL_$*) $(SDC_INPUTS_$*) $(SYNTH_SCRIPT) $(SYNTH_EXTRA_$*),$(call synth_command,$*))

build/%/synth.v: build/synth/%/inputs.key
	@echo "synth: $*"
	@printf '%s\n' $(RTL_$*) > build/synth/$*/files.f
	@$(call synth_command,$*) > build/synth/$*/synth.log 2>&1 || { tail -20 build/synth/$*/synth.log; exit 1; }
	@grep '^synth: [0-9]' build/synth/$*/synth.log

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: build/%/synth.v

# Equivalence of a synthesized netlist with its RTL
equiv_command = $(EQUIV_RUN) -top $(1) -folder build/equiv/$(1) -netlist build/$(1)/synth.v \
  -stages build/synth/$(1)/stages -files build/synth/$(1)/files.f $(addprefix -macro ,$(SRAMS)) \
  -clock core_clk -constant scan_en=0

build/equiv/%/inputs.key: FORCE
	$(call write_key,build/$*/synth.v $(RTL_$*) $(EQUIV_SCRIPT),$(call equiv_command,$*))

build/equiv/%/result.txt: build/equiv/%/inputs.key build/%/synth.v
	@echo "equiv: $*"
	@$(call equiv_command,$*)

.PHONY: $(addprefix equiv-,$(PARTITIONS))
$(addprefix equiv-,$(PARTITIONS)): equiv-%: build/equiv/%/result.txt

# Equivalence of the stitched, placed netlist with its RTL
# The RTL ties the scan outputs low, so they are taken off both sides.
placed_equiv_command = $(EQUIV_RUN) -top $(1) -folder build/equiv/$(1).placed -netlist build/$(1)/5_scan_stitch.v \
  -stages build/synth/$(1)/stages -files build/synth/$(1)/files.f $(addprefix -macro ,$(SRAMS)) \
  -clock core_clk -constant scan_en=0 -remove_port scan_out

.PRECIOUS: build/equiv/%.placed/inputs.key
build/equiv/%.placed/inputs.key: build/%/5_scan_stitch.v FORCE
	$(call write_key,build/$*/5_scan_stitch.v $(RTL_$*) $(EQUIV_SCRIPT),$(call placed_equiv_command,$*))

build/equiv/%.placed/result.txt: build/equiv/%.placed/inputs.key
	@echo "equiv: $* placed"
	@$(call placed_equiv_command,$*)

.PHONY: $(addprefix equiv-placed-,$(PARTITIONS))
$(addprefix equiv-placed-,$(PARTITIONS)): equiv-placed-%: build/equiv/%.placed/result.txt

# Clock gates of every level and of revision 2
# Each level's netlist must hold clock gates whose test enable is scan_en. The
# check reads the synthesized netlists unless CLOCK_GATE_STAGE names another,
# as final for the routed ones.
CLOCK_GATE_STAGE    ?= synth
CLOCK_GATE_NETLISTS  = $(foreach level,$(LEVELS) amo_slice_rev2,build/$(level)/$(CLOCK_GATE_STAGE).v)
CLOCK_GATE_CASES    := $(wildcard tests/cases/clock_gates_*.sed)

.PHONY: clock-gates clock-gates-cases
clock-gates:
	@$(PYTHON_EXE) scripts/clock_gates.py $(CLOCK_GATE_NETLISTS)

# Each case edits a copy of the ordering partition's netlist, and the check
# must fail on it
clock-gates-cases: build/amo_order/synth.v
	@mkdir -p build/clock_gates
	@for case in $(CLOCK_GATE_CASES); do \
	  copy=build/clock_gates/$$(basename $$case .sed).v; \
	  sed -f $$case build/amo_order/synth.v > $$copy; \
	  ! cmp -s build/amo_order/synth.v $$copy || { echo "clock_gates case $$case changes nothing"; exit 1; }; \
	  echo "clock_gates case $$case"; \
	  if $(PYTHON_EXE) scripts/clock_gates.py $$copy > $$copy.log 2>&1; then \
	    echo "  the check passed a bad input, see $$copy.log"; exit 1; \
	  fi; \
	  grep FAIL $$copy.log | sed 's/^/  /'; \
	done

# Early sign-off of the constraints
# It judges the synthesized netlist unless EARLY_<level> names a placed DEF.
# EARLY_OPTIONS_<level> can set [vars] entries, as -D blocks=FOLDER.
SIGNOFF_CORES   ?= 4
EARLY_amo_bank  ?= build/amo_bank/synth.v
EARLY_amo_order ?= build/amo_order/synth.v
EARLY_amo_slice ?= build/amo_slice/synth.v

.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_$$*)
	signoff run signoff/$*.toml --early $< -j $(SIGNOFF_CORES) $(EARLY_OPTIONS_$*) --out build/signoff/$*.early

# Lock, design and testbench checks of the sign-off command
.PHONY: $(addprefix signoff-bench-,$(LEVELS))
# Mutants joined once the testbench passed, and coverage once it reached 90%.
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants

$(addprefix signoff-bench-,$(LEVELS)): signoff-bench-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/$*.ci

# Whole sign-off of every level, and the project's own checks of the layout
# The partitions go first, side by side: the top's synthesis reads their
# timing views, and the sign-off of the top needs theirs to have passed. Each
# make call below starts anew, so that it sees the views that the one before
# it wrote. The own checks that read only the layout run beside the top's
# sign-off; those that read its results run after it. Every step runs,
# and the target fails where any of them did.
# Revision 2 of the top follows, with the same checks of its layout.
# SIGNOFF_RECORD=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_PARTITION_CORES ?= 7
SIGNOFF_TOP_CORES       ?= 10
SIGNOFF_OWN_LAYOUT := scan-shift reset-xcheck partition-budgets bump-sources clock-gates \
  $(addprefix check-floorplan-,$(LEVELS))
SIGNOFF_OWN_RUNS   := figures flat-timing ir-levels
SIGNOFF_OWN        := $(SIGNOFF_OWN_LAYOUT) $(SIGNOFF_OWN_RUNS)

.PHONY: signoff layout $(addprefix signoff-,$(LEVELS))
layout:
	$(MAKE) $(addprefix views-,$(PARTITIONS)) $(foreach level,$(PARTITIONS),build/$(level)/images/routed.png)
	$(MAKE) -j2 views-amo_slice build/amo_slice/images/routed.png layout-rev2

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --out build/signoff/$* $(SIGNOFF_RECORD)

signoff: layout
	@status=0; \
	$(MAKE) -k -j2 $(addprefix signoff-,$(PARTITIONS)) SIGNOFF_CORES=$(SIGNOFF_PARTITION_CORES) || status=1; \
	$(MAKE) -k -j3 signoff-amo_slice $(SIGNOFF_OWN_LAYOUT) SIGNOFF_CORES=$(SIGNOFF_TOP_CORES) CLOCK_GATE_STAGE=final || status=1; \
	$(MAKE) -k $(SIGNOFF_OWN_RUNS) || status=1; \
	$(MAKE) -k -j3 signoff-amo_slice_rev2 $(REV2_OWN_LAYOUT) SIGNOFF_CORES=$(SIGNOFF_TOP_CORES) || status=1; \
	$(MAKE) -k $(REV2_OWN_RUNS) || status=1; \
	exit $$status

# Protocol models
.PHONY: model
model:
	$(MAKE) -C model

# Testbench
BENCH_SCRIPT ?= scripts/run_bench.sh

.PHONY: sim bench
sim bench:
	SIM="$(SIM)" SIM_BUILD="$(SIM_BUILD)" sh $(BENCH_SCRIPT)

# Continuous integration
.PHONY: ci
ci:
	@bash scripts/ci.sh

# Layout pictures for the documents
# doc/images holds small copies of the layout flow's pictures, made here.
PICTURE_WIDTH ?= 640
PICTURE_STAGE_amo_bank  ?= routed
PICTURE_STAGE_amo_order ?= routed
PICTURE_STAGE_amo_slice ?= routed
PICTURE_STAGE_amo_slice_rev2 ?= routed

.PHONY: pictures
pictures: $(foreach level,$(LEVELS) amo_slice_rev2,doc/images/$(level).png)

doc/images/%.png: build/%/images/$$(PICTURE_STAGE_$$*).png
	@mkdir -p $(@D)
	convert $< -resize $(PICTURE_WIDTH)x -strip -colors 128 $@


# Print a variable, as in make print-TOOL_COMMANDS
print-%:
	@echo $($*)

-include flow/pnr.mk
include eco/rev2/rev2.mk
