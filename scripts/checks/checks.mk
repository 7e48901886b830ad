CHECKS_DIR := scripts/checks
CHECKS_CASES := tests/cases/checks
CHECKS_PYTHON ?= python3
CHECKS_ENV = SIM='$(SIM)' PNR='$(PNR)' PYTHONDONTWRITEBYTECODE=1
CHECKS_RUN = $(CHECKS_ENV) $(CHECKS_PYTHON) $(CHECKS_DIR)
CHECKS_BAD = $(CHECKS_ENV) $(CHECKS_DIR)/expect_fail.sh $(CHECKS_PYTHON) $(CHECKS_DIR)
CHECK_LEVEL ?= $(or $(LEVEL),pdu_slice)

# STAGES AND PARASITICS
SCAN_STAGE ?= 2_place
SLVT_STAGE ?= 2_place
TRUNK_STAGE ?= 3_cts
CLOCK_SLEW_STAGE ?= 3_cts
FLAT_STAGE ?= 5_final
POWER_STAGE ?= 5_final
SCAN_ENABLE_STAGE ?= 5_final
STAGE_SPEF ?=
FLAT_TOP_SPEF ?= build/pdu/$(FLAT_STAGE).spef
FLAT_SLICE_SPEF ?= build/pdu_slice/$(FLAT_STAGE).spef
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast typical
SLICE_TRUNK_REPORT := build/checks/trunk/pdu_slice/MODE/CORNER/sinks.tsv

.PHONY: checks checks-bad check-xprop check-xprop-rtl check-xprop-gates check-scan check-scan-good \
  check-slvt check-trunk check-clock-slew check-flat-timing check-power-ratio check-ir-split \
  check-xprop-bad check-scan-bad check-slvt-bad check-trunk-bad check-clock-slew-bad \
  check-flat-timing-bad check-power-ratio-bad check-ir-split-bad check-scan-enable check-scan-enable-bad

# CHECKS
check-xprop:
	$(CHECKS_RUN)/xprop.py --run rtl --run slice_gates

check-xprop-rtl:
	$(CHECKS_RUN)/xprop.py --run rtl

check-xprop-gates:
	$(CHECKS_RUN)/xprop.py --run rtl --run slice_gates --run gates

check-scan:
	$(CHECKS_RUN)/scan_shift.py --level $(CHECK_LEVEL) --def build/$(CHECK_LEVEL)/$(SCAN_STAGE).def

check-slvt:
	$(CHECKS_RUN)/slvt_share.py build/$(CHECK_LEVEL)/$(SLVT_STAGE).def

# The top's run reads the slice's own report at the same corner, so the slice runs first.
check-trunk:
	$(CHECKS_RUN)/tcl_check.py trunk.tcl --level $(CHECK_LEVEL) --stage $(TRUNK_STAGE) --spef '$(STAGE_SPEF)' \
	  --corners '$(CHECK_CORNERS)' $(if $(filter pdu,$(CHECK_LEVEL)),--set SLICE_REPORT=$(abspath $(SLICE_TRUNK_REPORT)))

check-clock-slew:
	$(CHECKS_RUN)/tcl_check.py clock_slew.tcl --level $(CHECK_LEVEL) --stage $(CLOCK_SLEW_STAGE) \
	  --spef '$(STAGE_SPEF)' --modes '$(CHECK_MODES)' --corners '$(CHECK_CORNERS)'

check-flat-timing:
	$(CHECKS_RUN)/def_netlist.py build/pdu_slice/$(FLAT_STAGE).def build/checks/netlists/pdu_slice.v --level pdu_slice
	$(CHECKS_RUN)/def_netlist.py build/pdu/$(FLAT_STAGE).def build/checks/netlists/pdu.v --level pdu
	$(CHECKS_RUN)/tcl_check.py flat_timing.tcl --level pdu --modes '$(CHECK_MODES)' --corners '$(CHECK_CORNERS)' \
	  --set TOP_NETLIST=$(abspath build/checks/netlists/pdu.v) \
	  --set SLICE_NETLIST=$(abspath build/checks/netlists/pdu_slice.v) \
	  --set TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) --set SLICE_SPEF=$(abspath $(FLAT_SLICE_SPEF))

check-power-ratio:
	$(CHECKS_RUN)/power_ratio.py --stage $(POWER_STAGE)

check-ir-split:
	$(CHECKS_RUN)/ir_split.py

# Premise of the shift-mode exception on the pointer synchronizers' first stages.
check-scan-enable:
	$(CHECKS_RUN)/scan_enable.py build/pdu/$(SCAN_ENABLE_STAGE).v --top pdu

checks: check-xprop check-scan check-slvt check-trunk check-clock-slew check-flat-timing check-power-ratio \
  check-ir-split check-scan-enable

# BAD INPUTS
# Each target passes only when its check gives a FAIL verdict on the planted fault.
check-xprop-bad:
	$(CHECKS_BAD)/xprop.py --files $(CHECKS_CASES)/xprop_unknown/files.f

check-scan-bad:
	$(CHECKS_BAD)/scan_shift.py --netlist $(CHECKS_CASES)/scan_bad/netlist.v --top scan_case

check-scan-good:
	$(CHECKS_RUN)/scan_shift.py --netlist $(CHECKS_CASES)/scan_good/netlist.v --top scan_case

check-slvt-bad:
	$(CHECKS_BAD)/slvt_share.py $(CHECKS_CASES)/slvt_over/layout.def

check-trunk-bad:
	$(CHECKS_BAD)/tcl_check.py trunk.tcl --level pdu_slice --name cases/trunk_no_tree \
	  --def $(CHECKS_CASES)/trunk_no_tree/layout.def --sdc $(CHECKS_CASES)/trunk_no_tree/constraints.sdc

check-clock-slew-bad:
	$(CHECKS_BAD)/tcl_check.py clock_slew.tcl --level pdu_slice --name cases/clock_slew_tight \
	  --def $(CHECKS_CASES)/trunk_no_tree/layout.def --sdc $(CHECKS_CASES)/clock_slew_tight/constraints.sdc \
	  --corners '$(CHECK_CORNERS)'

check-flat-timing-bad:
	$(CHECKS_BAD)/tcl_check.py flat_timing.tcl --level pdu --name cases/flat_negative \
	  --sdc $(CHECKS_CASES)/flat_negative/constraints.sdc --set TOP_MODULE=flat_top --set SLICE_MODULE=trunk_case \
	  --set TOP_NETLIST=$(abspath $(CHECKS_CASES)/flat_negative/top.v) \
	  --set SLICE_NETLIST=$(abspath $(CHECKS_CASES)/flat_negative/slice.v) \
	  --set TOP_SPEF=$(abspath $(CHECKS_CASES)/flat_negative/top.spef) \
	  --set SLICE_SPEF=$(abspath $(CHECKS_CASES)/flat_negative/slice.spef)

check-power-ratio-bad:
	$(CHECKS_BAD)/power_ratio.py --design $(CHECKS_CASES)/power_idle_clocked/design.json --run '' \
	  --sdc $(CHECKS_CASES)/power_idle_clocked/constraints.sdc --slice-module trunk_case \
	  --top-netlist $(CHECKS_CASES)/flat_negative/top.v --slice-netlist $(CHECKS_CASES)/flat_negative/slice.v \
	  --top-spef $(CHECKS_CASES)/flat_negative/top.spef --slice-spef $(CHECKS_CASES)/flat_negative/slice.spef

check-scan-enable-bad:
	$(CHECKS_BAD)/scan_enable.py $(CHECKS_CASES)/scan_enable_inverted/netlist.v --top pdu

check-ir-split-bad:
	$(CHECKS_BAD)/ir_split.py --reports $(CHECKS_CASES)/ir_over/reports --limits $(CHECKS_CASES)/ir_over/limits

checks-bad: check-xprop-bad check-scan-bad check-slvt-bad check-trunk-bad check-clock-slew-bad \
  check-flat-timing-bad check-power-ratio-bad check-ir-split-bad check-scan-enable-bad
