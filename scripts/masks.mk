MASKS := $(BUILD)/masks
PDK_ROOT ?= /opt/pdk
MASK_TECHNOLOGY := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
MASK_CHECK_INPUTS := scripts/compare_masks.py $(MASK_TECHNOLOGY)

# $(call compare_masks,BEFORE_GDS,AFTER_GDS,RST,LOG)
compare_masks = $(PYTHON_EXE) scripts/compare_masks.py --top $(DESIGN_TOP) --technology $(MASK_TECHNOLOGY) \
    --rst $(3) $(1) $(2) 2>&1 | tee $(4)

# $(call check_mask_list,GDS,LIST,LOG)
check_mask_list = $(PYTHON_EXE) scripts/compare_masks.py --top $(DESIGN_TOP) --technology $(MASK_TECHNOLOGY) \
    --check-list $(2) $(1) 2>&1 | tee $(3)

# $(call write_mask_list,GDS,LIST)
write_mask_list = $(PYTHON_EXE) scripts/compare_masks.py --top $(DESIGN_TOP) --technology $(MASK_TECHNOLOGY) \
    --write-list $(2) $(1)

.PHONY: masks check-bad-masks check-masks-rebuilt write-mask-list-1.1 write-mask-list-1.2 write-mask-list-1.3

masks: $(MASKS)/masks.rst
check-bad-masks: $(MASKS)/bad/moved_cell.pass $(MASKS)/bad/unread.pass $(MASKS)/bad/mask_list.pass
check-masks-rebuilt: $(MASKS)/rebuilt/release-1.1.pass $(MASKS)/rebuilt/release-1.2.pass

# MASK LIST
# Release 1.2 against release 1.1. The comparison fails on any mask change outside
# Metal1 to Metal5 and Via1 to Via4, since release 1.2 is a metal-only ECO.
$(MASKS)/masks.rst: $(BASE_GDS) $(FINAL_GDS) $(MASK_CHECK_INPUTS)
	@test -n '$(BASE_GDS)' -a -n '$(FINAL_GDS)' || { echo "FAIL BASE_GDS and FINAL_GDS must name both layouts"; exit 1; }
	@mkdir -p $(@D)
	rm -f $@
	$(call compare_masks,$(BASE_GDS),$(FINAL_GDS),$@,$(MASKS)/masks.log)

# REBUILT RELEASES
# The rebuilt GDS files differ from the release builds in their header dates,
# so they are held to the committed mask lists of the release builds rather
# than to a file hash.
$(MASKS)/rebuilt/release-1.1.pass: $(BASE_GDS) eco/release-1.1.masks $(MASK_CHECK_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call check_mask_list,$(BASE_GDS),eco/release-1.1.masks,$(MASKS)/rebuilt_release-1.1.log)
	touch $@

$(MASKS)/rebuilt/release-1.2.pass: $(FINAL_GDS) eco/release-1.2.masks $(MASK_CHECK_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call check_mask_list,$(FINAL_GDS),eco/release-1.2.masks,$(MASKS)/rebuilt_release-1.2.log)
	touch $@

# Release 1.3 stays out of check-masks-rebuilt, which make release-1.2 runs,
# because its GDS comes from a make of its own (make release-1.3).
$(MASKS)/rebuilt/release-1.3.pass: $(REL13_GDS) eco/release-1.3.masks $(MASK_CHECK_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(call check_mask_list,$(REL13_GDS),eco/release-1.3.masks,$(MASKS)/rebuilt_release-1.3.log)
	touch $@

# COMMITTED MASK LISTS
# These targets rewrite committed files. They take the GDS of the release
# build (RELEASE_GDS=path) and have no default, to avoid writing a list from a
# rebuild that its check should have failed. The lists have no rule
# of their own, so make never rewrites them on its way to a check.
write-mask-list-1.1 write-mask-list-1.2 write-mask-list-1.3: write-mask-list-%:
	@test -n '$(RELEASE_GDS)' || { echo "FAIL RELEASE_GDS must name the GDS of the release-$* build"; exit 1; }
	$(call write_mask_list,$(RELEASE_GDS),eco/release-$*.masks)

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

# Release 1.1 with one sg13g2_inv_1 moved by one site, then the release-1.1
# list with the digest of Via3 altered and with a stray field on one line
$(MASKS)/bad/mask_list.pass: $(BASE_GDS) eco/release-1.1.masks tests/cases/gds_move_cell.py \
        tests/cases/masks_alter_digest.awk $(MASK_CHECK_INPUTS)
	@mkdir -p $(@D)
	rm -f $@
	$(PYTHON_EXE) tests/cases/gds_move_cell.py $(BASE_GDS) $(@D)/list_moved_cell.gds
	if $(call check_mask_list,$(@D)/list_moved_cell.gds,eco/release-1.1.masks,$(MASKS)/bad_list_moved_cell.log); then \
	    echo "mask list check passed a moved standard cell"; exit 1; \
	fi
	grep -q '^FAIL Activ\.drawing 1/0 (front-end) differs' $(MASKS)/bad_list_moved_cell.log
	grep -q '^FAIL GatPoly\.drawing 5/0 (front-end) differs' $(MASKS)/bad_list_moved_cell.log
	grep -q '^FAIL hierarchy differs' $(MASKS)/bad_list_moved_cell.log
	grep -q '^FAIL $(@D)/list_moved_cell.gds differs from eco/release-1.1.masks' $(MASKS)/bad_list_moved_cell.log
	awk -f tests/cases/masks_alter_digest.awk eco/release-1.1.masks > $(@D)/altered_digest.masks
	if $(call check_mask_list,$(BASE_GDS),$(@D)/altered_digest.masks,$(MASKS)/bad_list_digest.log); then \
	    echo "mask list check passed a list with an altered digest"; exit 1; \
	fi
	grep -q '^FAIL Via3\.drawing 49/0 (routing) differs' $(MASKS)/bad_list_digest.log
	test $$(grep -c '^FAIL' $(MASKS)/bad_list_digest.log) -eq 2
	sed '5s/$$/ 0/' eco/release-1.1.masks > $(@D)/stray_field.masks
	if $(call check_mask_list,$(BASE_GDS),$(@D)/stray_field.masks,$(MASKS)/bad_list_stray.log); then \
	    echo "mask list check passed a list with an unparsed line"; exit 1; \
	fi
	grep -q '^FAIL $(@D)/stray_field.masks line 5 cannot be parsed' $(MASKS)/bad_list_stray.log
	touch $@
