# ============================================================================
# fix_src.mk : release 1.4, patched sources of the metal fix
# ============================================================================

# Release 1.4 patches release 1.3's copies once more. FIX_SRC is set in the
# Makefile.
ars_lane_fix_RTL = $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(ars_lane_RTL))
ars_top_fix_RTL  = $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(ars_top_RTL)) $(FIX_SRC)/rtl/top/ars_revision.sv

.PHONY: fix-src

fix-src: $(FIX_SRC)/rtl.ok $(FIX_SRC)/tb.ok

$(FIX_SRC)/rtl.ok: eco/fix_rtl.patch $(SPARE_SRC)/rtl.ok
	rm -rf $(FIX_SRC)/rtl $@
	mkdir -p $(FIX_SRC)
	cp -r $(SPARE_SRC)/rtl $(FIX_SRC)/rtl
	patch -p1 -s -d $(FIX_SRC) --no-backup-if-mismatch < eco/fix_rtl.patch
	touch $@

$(FIX_SRC)/tb.ok: eco/fix_tb.patch $(SPARE_SRC)/tb.ok
	rm -rf $(FIX_SRC)/tb $@
	mkdir -p $(FIX_SRC)
	cp -r $(SPARE_SRC)/tb $(FIX_SRC)/tb
	patch -p1 -s -d $(FIX_SRC) --no-backup-if-mismatch < eco/fix_tb.patch
	touch $@
