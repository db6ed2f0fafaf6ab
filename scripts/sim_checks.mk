.PHONY: scan-shift xprop

# each check runs its bad cases even when the check itself fails
scan-shift: $(BUILD)/7_final.v
	status=0; \
	bash scripts/scan_shift.sh $(BUILD)/7_final.v $(BUILD)/scan_shift || status=1; \
	bash tests/cases/scan_broken_chain.sh $(BUILD)/7_final.v $(BUILD)/scan_shift/scan_broken_chain || status=1; \
	bash tests/cases/scan_swapped_flops.sh $(BUILD)/7_final.v $(BUILD)/scan_shift/scan_swapped_flops || status=1; \
	exit $$status

xprop:
	status=0; \
	bash scripts/xprop.sh rtl $(BUILD)/xprop || status=1; \
	bash tests/cases/xprop_no_pslverr_reset.sh $(BUILD)/xprop/xprop_no_pslverr_reset || status=1; \
	exit $$status
