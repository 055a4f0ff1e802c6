# Output ports at the chip's load

# Take the top's netlist and parasitics from its sign-off run, and the
# partition's views from the folder that the sign-off configuration names.
PORT_LOAD_OUT ?= $(BUILD)/port_load
PORT_LOAD_NETLIST ?= $(BUILD)/signoff/dpd_top/layout/final.v
PORT_LOAD_SPEF_DIR ?= $(BUILD)/signoff/dpd_top/parasitics
PORT_LOAD_PATH_VIEWS ?= $(BUILD)/dpd_path/views
PORT_LOAD_LOADS_FF ?= 10 100
PORT_LOAD_GROUPS ?= dac_* s_axi_* m_axi_* scan_out*
PORT_LOAD_THREADS ?= 2
PORT_LOAD_CORNER_slow := slow_1p08V_125C
PORT_LOAD_CORNER_fast := fast_1p32V_m40C

# One corner: $(call port_load_run,corner,folder,other settings)
# The run uses OpenROAD's own timer, as sign-off does, because the router's
# timer takes the reference pin of an output delay at its early clock arrival
# and gave 0.114 ns less setup slack at the bus outputs than sign-off.
port_load_run = mkdir -p $(2) && PORT_LOAD_CORNER=$(1) PORT_LOAD_OUT=$(2) \
	PORT_LOAD_NETLIST='$(PORT_LOAD_NETLIST)' PORT_LOAD_PATH_VIEWS='$(PORT_LOAD_PATH_VIEWS)' \
	PORT_LOAD_SPEF='$(PORT_LOAD_SPEF_DIR)/$(PORT_LOAD_CORNER_$(1)).spef' \
	PORT_LOAD_LOADS_FF='$(PORT_LOAD_LOADS_FF)' PORT_LOAD_GROUPS='$(PORT_LOAD_GROUPS)' $(3) \
	openroad -no_init -no_splash -threads $(PORT_LOAD_THREADS) -exit flow/port_load.tcl > $(2)/$(1).log 2>&1 \
	|| { tail -20 $(2)/$(1).log; exit 1; }; grep -E '^port load: ' $(2)/$(1).log

.PHONY: port-load port-load-selftest

# Time the outputs at the slow corner for setup and the fast one for hold
port-load:
	$(call port_load_run,slow,$(PORT_LOAD_OUT))
	$(call port_load_run,fast,$(PORT_LOAD_OUT))
	cat $(PORT_LOAD_OUT)/slow.tsv > $(PORT_LOAD_OUT)/port_load.tsv
	tail -n +2 $(PORT_LOAD_OUT)/fast.tsv >> $(PORT_LOAD_OUT)/port_load.tsv
	@echo "port load: $(PORT_LOAD_OUT)/port_load.tsv"
	@column -t -s '	' $(PORT_LOAD_OUT)/port_load.tsv

# See the run fail on a missing and a short parasitics file and on a group
# that matches no port
PORT_LOAD_SELFTEST := $(PORT_LOAD_OUT)/selftest
port-load-selftest:
	rm -rf $(PORT_LOAD_SELFTEST) && mkdir -p $(PORT_LOAD_SELFTEST)
	! ( $(call port_load_run,slow,$(PORT_LOAD_SELFTEST)/no_spef,PORT_LOAD_SPEF=$(PORT_LOAD_SELFTEST)/missing.spef) )
	grep -q 'FAIL: missing input: .*$(PORT_LOAD_SELFTEST)/missing.spef' $(PORT_LOAD_SELFTEST)/no_spef/slow.log
	awk '/^\*D_NET/ {count++} count <= 1000' $(PORT_LOAD_SPEF_DIR)/$(PORT_LOAD_CORNER_slow).spef > $(PORT_LOAD_SELFTEST)/short.spef
	! ( $(call port_load_run,slow,$(PORT_LOAD_SELFTEST)/short_spef,PORT_LOAD_SPEF=$(PORT_LOAD_SELFTEST)/short.spef) )
	grep -q 'FAIL: [0-9]* drivers have no parasitics' $(PORT_LOAD_SELFTEST)/short_spef/slow.log
	! ( $(call port_load_run,fast,$(PORT_LOAD_SELFTEST)/no_group,PORT_LOAD_GROUPS='dac_* pcie_*') )
	grep -q 'FAIL: no output port matches pcie_\*' $(PORT_LOAD_SELFTEST)/no_group/fast.log
	@echo "port load selftest: every spoiled input failed as expected"
