MASKS := $(BUILD)/masks
PDK_ROOT ?= /opt/pdk
MASK_TECHNOLOGY := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
MASK_CHECK_INPUTS := scripts/compare_masks.py $(MASK_TECHNOLOGY)

# $(call compare_masks,BEFORE_GDS,AFTER_GDS,RST,LOG)
compare_masks = $(PYTHON_EXE) scripts/compare_masks.py --top $(DESIGN_TOP) --technology $(MASK_TECHNOLOGY) \
    --rst $(3) $(1) $(2) 2>&1 | tee $(4)

.PHONY: masks check-bad-masks

masks: $(MASKS)/masks.rst
check-bad-masks: $(MASKS)/bad/moved_cell.pass $(MASKS)/bad/unread.pass

# MASK LIST
# Release 1.2 against release 1.1. The comparison fails on any mask change outside
# Metal1 to Metal5 and Via1 to Via4, since release 1.2 is a metal-only ECO.
$(MASKS)/masks.rst: $(BASE_GDS) $(FINAL_GDS) $(MASK_CHECK_INPUTS)
	@test -n '$(BASE_GDS)' -a -n '$(FINAL_GDS)' || { echo "FAIL BASE_GDS and FINAL_GDS must name both layouts"; exit 1; }
	@mkdir -p $(@D)
	rm -f $@
	$(call compare_masks,$(BASE_GDS),$(FINAL_GDS),$@,$(MASKS)/masks.log)

# BAD INPUTS
# The comparison runs once on a layout that it must reject, and passes here
# only when it fails with its own failure message.

# One sg13g2_inv_1 of release 1.1 moved by one site
$(MASKS)/bad/moved_cell.pass: $(BASE_GDS) tests/cases/gds_move_cell.py $(MASK_CHECK_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON_EXE) tests/cases/gds_move_cell.py $(BASE_GDS) $(@D)/moved_cell.gds
	if $(call compare_masks,$(BASE_GDS),$(@D)/moved_cell.gds,$(@D)/moved_cell.rst,$(MASKS)/bad_moved_cell.log); then \
	    echo "mask comparison passed a moved standard cell"; exit 1; \
	fi
	grep -q '^FAIL frozen layers changed: .*Activ\.drawing [0-9/]* (front-end)' $(MASKS)/bad_moved_cell.log
	grep -q '^FAIL frozen layers changed: .*GatPoly\.drawing [0-9/]* (front-end)' $(MASKS)/bad_moved_cell.log
	touch $@

# Release 1.1 cut off halfway
$(MASKS)/bad/unread.pass: $(BASE_GDS) $(MASK_CHECK_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	head -c $$(($$(stat -c %s $(BASE_GDS)) / 2)) $(BASE_GDS) > $(@D)/truncated.gds
	if $(call compare_masks,$(BASE_GDS),$(@D)/truncated.gds,$(@D)/truncated.rst,$(MASKS)/bad_unread.log); then \
	    echo "mask comparison passed a truncated layout"; exit 1; \
	fi
	grep -q '^FAIL cannot read $(@D)/truncated.gds' $(MASKS)/bad_unread.log
	touch $@
