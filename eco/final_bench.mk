# FINAL REVISION BENCH
# The final revision's bench is tb/ with eco/final_tb.patch applied, in a copy under build/,
# and sign-off runs it on the final RTL. The base bench in tb/ is left as it is.
FINAL ?= $(BUILD)/final
FINAL_TB_PATCH := eco/final_tb.patch
FINAL_TB_FILES := $(wildcard tb/*.sv tb/*.svh tb/models/*.v)

.PHONY: final-tb bench-final coverage-final mutants-final

$(FINAL)/tb.stamp: FORCE
	$(call stamp,$(FINAL_TB_FILES) $(FINAL_TB_PATCH),)

# Patched aside and moved in whole, as the final RTL is.
$(FINAL)/tb/.patched: $(FINAL)/tb.stamp
	@rm -rf $(FINAL)/tb $(FINAL)/tb_patch
	@mkdir -p $(FINAL)/tb_patch
	@cp -r tb $(FINAL)/tb_patch/tb
	$(call apply_patch,$(FINAL)/tb_patch,$(FINAL_TB_PATCH))
	@mv $(FINAL)/tb_patch/tb $(FINAL)/tb
	@rm -rf $(FINAL)/tb_patch
	@touch $@

final-tb: $(FINAL)/tb/.patched

# SIGN-OFF RUNS
bench-final: final-rtl final-tb
	signoff run signoff/rc_top_final.toml -j $(THREADS) --only lock,design,bench --out build/signoff/final_bench_top

coverage-final: final-rtl final-tb
	signoff run signoff/rc_bank_final.toml -j $(THREADS) --only coverage --out build/signoff/final_coverage_bank
	signoff run signoff/rc_top_final.toml -j $(THREADS) --only coverage --out build/signoff/final_coverage_top

mutants-final: final-rtl final-tb
	signoff run signoff/rc_bank_final.toml -j $(THREADS) --only mutants --out build/signoff/final_mutants_bank
	signoff run signoff/rc_top_final.toml -j $(THREADS) --only mutants --out build/signoff/final_mutants_top
