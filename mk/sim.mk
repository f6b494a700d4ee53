# Testbench runs

# Clock periods in ns. The fabric clock keeps its own period whatever the ring's, and runs at
# another ring period go to a folder of their own.
SIM_RING_PERIOD ?= 1.0
SIM_FAB_PERIOD ?= 2.0
SIM_PERIOD := +period_ns=$(SIM_RING_PERIOD) +fab_period_ns=$(SIM_FAB_PERIOD)
SIM_BUILD := $(BUILD)/sim$(if $(filter-out 1.0 1,$(SIM_RING_PERIOD))$(filter-out 2.0 2,$(SIM_FAB_PERIOD)),/ring_$(SIM_RING_PERIOD)_fab_$(SIM_FAB_PERIOD))
SIM_TOP := chambal_rsb_tb
SIM_DUT := chambal_rsb
SIM_RTL := macros/fakeregfile_64x64.v macros/fakeregfile_32x46.v $(sort $(wildcard rtl/*.v))
SIM_BENCH := model/ref/check_log.sv model/ref/rsb_format.sv model/ref/local_request.sv \
             model/ref/outstanding_entry.sv model/ref/ring_slot.sv model/ref/ring_stop_ref.sv \
             model/ref/chambal_rsb_ref.sv tb/ring_link.sv tb/snoop_agent.sv tb/local_agent.sv \
             tb/ahb_master.sv tb/chambal_rsb_tb.sv

# Sign-off brings its own model of the kit's clock-gate cell; these runs use the bench's
SIM_CELLS := tb/cells/ICGx1_ASAP7_75t_R.v

# Runs and their plusargs, each followed by the clock periods
SIM_RUNS := workload latency conflicts partials completions completion_alone enable registers \
            ring_reset fabric_reset both_resets register_cut_read register_cut_write \
            disabled_stop random_1 random_2 \
            timeout timeout_capture timeout_wrap timeout_bound timeout_resets timeout_all \
            timeout_partition timeout_answer_race timeout_reset_ring timeout_reset_fabric timeout_reused \
            timeout_partition_all timeout_sequence enable_sequence ring_reset_sequence
SIM_ARGS_workload := +test=workload
SIM_ARGS_latency := +test=latency
SIM_ARGS_conflicts := +test=conflicts
SIM_ARGS_partials := +test=partials
SIM_ARGS_completions := +test=completions
SIM_ARGS_completion_alone := +test=completion_alone
SIM_ARGS_enable := +test=enable
SIM_ARGS_registers := +test=registers
SIM_ARGS_ring_reset := +test=ring_reset
SIM_ARGS_fabric_reset := +test=fabric_reset
SIM_ARGS_both_resets := +test=both_resets
SIM_ARGS_register_cut_read := +test=register_cut_read
SIM_ARGS_register_cut_write := +test=register_cut_write
SIM_ARGS_disabled_stop := +test=disabled_stop
SIM_ARGS_random_1 := +test=random +seed=1
SIM_ARGS_random_2 := +test=random +seed=2
SIM_ARGS_timeout := +test=timeout
SIM_ARGS_timeout_capture := +test=timeout_capture
SIM_ARGS_timeout_wrap := +test=timeout_wrap
SIM_ARGS_timeout_bound := +test=timeout_bound
SIM_ARGS_timeout_resets := +test=timeout_resets
SIM_ARGS_timeout_all := +test=timeout_all
SIM_ARGS_timeout_partition := +test=timeout_partition
SIM_ARGS_timeout_answer_race := +test=timeout_answer_race
SIM_ARGS_timeout_reset_ring := +test=timeout_reset_ring
SIM_ARGS_timeout_reset_fabric := +test=timeout_reset_fabric
SIM_ARGS_timeout_reused := +test=timeout_reused
SIM_ARGS_timeout_partition_all := +test=timeout_partition_all
SIM_ARGS_timeout_sequence := +test=timeout_sequence
SIM_ARGS_enable_sequence := +test=enable_sequence
SIM_ARGS_ring_reset_sequence := +test=ring_reset_sequence +watchdog_cycles=400000

# Every run again from random start states of the design. Starts 6 and 8 leave valid
# own-die flits on the ring outputs before the reset reaches them.
SIM_RANDOM_STARTS := 1 6 8
SIM_START_RUNS := $(foreach start,$(SIM_RANDOM_STARTS),$(addsuffix _start$(start),$(SIM_RUNS)))

SIM_LOGS := $(addprefix $(SIM_BUILD)/,$(addsuffix .log,$(SIM_RUNS) $(SIM_START_RUNS)))
VERILATOR_LOGS := $(addprefix $(SIM_BUILD)/verilator/,$(addsuffix .log,$(SIM_RUNS)))

.PHONY: sim sim-verilator sim-force

sim: $(SIM_LOGS)
	@$(call sim_summary,$(SIM_BUILD),$(SIM_RUNS) $(SIM_START_RUNS))

sim-verilator: $(VERILATOR_LOGS)
	@$(call sim_summary,$(SIM_BUILD)/verilator,$(SIM_RUNS))

sim-force:

# List the sources once for every simulator
$(SIM_BUILD)/files.f: $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) mk/sim.mk
	mkdir -p $(SIM_BUILD)
	printf '%s\n' $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) > $@

# One run in the team's simulator; the simulate macro of the tool layer names it
$(SIM_BUILD)/%.log: $(SIM_BUILD)/files.f sim-force
	$(if $(value simulate),,$(error the tool layer defines no simulate macro))
	@echo "run $*: $(SIM_ARGS_$(firstword $(subst _start, ,$*))) $(SIM_PERIOD)"
	$(call simulate,$(SIM_BUILD)/files.f,$(SIM_TOP),$(SIM_ARGS_$(firstword $(subst _start, ,$*))) $(SIM_PERIOD),$@,$(word 2,$(subst _start, ,$*)),$(SIM_DUT)) || true
	@echo "run $*: $$(tail -n 1 $@)"

# Build the bench as sign-off does, then run it
$(SIM_BUILD)/verilator/bench: $(SIM_BUILD)/files.f
	mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module $(SIM_TOP) \
	    -Mdir $(SIM_BUILD)/verilator/obj -o ../bench -j $(or $(NUM_CORES),4) -f $< > $(SIM_BUILD)/verilator/build.log 2>&1

$(SIM_BUILD)/verilator/%.log: $(SIM_BUILD)/verilator/bench sim-force
	@echo "run $*: $(SIM_ARGS_$*) $(SIM_PERIOD)"
	$< $(SIM_ARGS_$*) $(SIM_PERIOD) 2>&1 | tee $@ || true
	@echo "run $*: $$(grep -v '^- ' $@ | tail -n 1)"

# Print each run's last line and fail unless every run passed
define sim_summary
	failed=0; \
	for run in $(2); do \
	    line=$$(grep -v '^- ' $(1)/$$run.log | tail -n 1); \
	    printf '%-22s %s\n' $$run "$$line"; \
	    [ "$$line" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(2)) runs failed"; \
	[ $$failed -eq 0 ]
endef
