# Layers of a metal-only level that differ from its base level's final layout, such as
# make masks-privas_scc_eco1 BASE_LEVEL=privas_scc

# Both layouts are taken as they stand, so that the check never rebuilds a frozen base. The caller makes them first.
masks-%:
	@test -n "$(BASE_LEVEL)" -a "$(BASE_LEVEL)" != "$*" || { echo "MASKS FAIL: no base level for $*"; exit 1; }
	@mkdir -p build/$*/layout/reports
	$(call timed,mask layers of $* against $(BASE_LEVEL),klayout -zz -r scripts/mask_layers.py \
		-rd base=build/$(BASE_LEVEL)/layout/final.gds -rd changed=build/$*/layout/final.gds \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd report=build/$*/layout/reports/mask_layers.txt \
		> build/$*/layout/mask_layers.log 2>&1,build/$*/layout/mask_layers.log)
	@tail -n 1 build/$*/layout/reports/mask_layers.txt
