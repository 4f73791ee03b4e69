# RESET FAN-IN
# Every register in the fan-in of the memory pin registers and of the
# crossing registers below, through data pins and clock gate enables, must
# have its asynchronous clear and preset tied off. The check reads the
# grade's synthesized netlist with the Liberty that synthesis mapped it to.
# It holds scan_mode at 0, because the scan bypass of the reset
# synchronizers would otherwise put each synchronizer's asynchronously reset
# stage in front of the crossing registers, on a path that only scan uses.
RESET_FANIN_REGISTERS := u_axi.cfg_zone u_axi.cfg_bank u_axi.cfg_lms_en u_axi.cfg_lms_shift u_axi.cfg_taps \
    u_axi.cfg_apply_toggle u_bridge.request u_bridge.request_write u_bridge.request_sel u_bridge.request_addr \
    u_bridge.request_high u_bridge.request_wdata u_bridge.core_request u_bridge.mreq_write u_bridge.mreq_sel \
    u_bridge.mreq_addr u_bridge.mreq_wdata
RESET_FANIN_LIBERTY := $(STDCELL_LIB_SLOW) $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
RESET_FANIN_LOG := $(LOGS)/reset_fanin.log
RESET_FANIN_BAD := $(BUILD)/reset_fanin_bad

.PHONY: check-reset-fanin check-bad-reset-fanin

# The log holds every violation; a failing run shows the first twenty and
# the summary.
check-reset-fanin: $(NETLIST) scripts/reset_fanin.py
	@mkdir -p $(LOGS)
	python3 scripts/reset_fanin.py --netlist $(NETLIST) --liberty $(RESET_FANIN_LIBERTY) --case scan_mode=0 \
	    --register $(RESET_FANIN_REGISTERS) > $(RESET_FANIN_LOG) \
	    || { sed -n '1,20p;21,$${$$p}' $(RESET_FANIN_LOG); echo "all lines in $(RESET_FANIN_LOG)"; exit 1; }
	cat $(RESET_FANIN_LOG)

# A memory address register fed by a flop that rst_n clears, and a write
# enable register behind a clock gate that such a flop enables. The check
# must exit 1 with exactly these two violations, and leave out a third such
# flop that reaches the address only through a mux that scan_mode selects.
check-bad-reset-fanin: $(RESET_FANIN_BAD)/async_source.pass
$(RESET_FANIN_BAD)/async_source.pass: tests/cases/reset_fanin_async_source.v scripts/reset_fanin.py $(RESET_FANIN_LIBERTY)
	@mkdir -p $(@D)
	rm -f $@
	status=0; \
	python3 scripts/reset_fanin.py --netlist $< --liberty $(RESET_FANIN_LIBERTY) --case scan_mode=0 \
	    > $(@D)/async_source.log || status=$$?; \
	cat $(@D)/async_source.log; \
	test $$status -eq 1 || { echo "the reset fan-in check exited $$status, not 1, on asynchronously reset sources"; exit 1; }
	grep -qxF 'FAIL address_reg[0] <- source_async (sg13g2_dfrbpq_1, through D): asynchronous RESET_B on rst_n from primary input' \
	    $(@D)/async_source.log
	grep -qxF 'FAIL write_enable_reg <- enable_async (sg13g2_dfrbpq_1, through GATE of clock gate u_write_gate): asynchronous RESET_B on rst_n from primary input' \
	    $(@D)/async_source.log
	grep -q ', 2 violations at 2 targets from 2 registers, with scan_mode=0$$' $(@D)/async_source.log
	touch $@
