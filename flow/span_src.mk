# ============================================================================
# span_src.mk : releases 1.5 and 1.6, patched sources
# ============================================================================

# Release 1.5 patches release 1.4's copies once more. Release 1.6, the
# mended 1.6 GHz grade, patches release 1.1's RTL with every mend, and its
# bench is release 1.5's with the grade's clock patch. SPAN_SRC and
# GRADE_FIX_SRC are set in the Makefile.
ars_lane_span_RTL = $(patsubst rtl/%,$(SPAN_SRC)/rtl/%,$(ars_lane_RTL))
ars_top_span_RTL  = $(patsubst rtl/%,$(SPAN_SRC)/rtl/%,$(ars_top_RTL)) $(SPAN_SRC)/rtl/top/ars_revision.sv

.PHONY: span-src grade-fix-src

span-src: $(SPAN_SRC)/rtl.ok $(SPAN_SRC)/tb.ok
grade-fix-src: $(GRADE_FIX_SRC)/rtl.ok $(GRADE_FIX_SRC)/tb.ok

$(SPAN_SRC)/rtl.ok: eco/span_rtl.patch $(FIX_SRC)/rtl.ok
	rm -rf $(SPAN_SRC)/rtl $@
	mkdir -p $(SPAN_SRC)
	cp -r $(FIX_SRC)/rtl $(SPAN_SRC)/rtl
	patch -p1 -s -d $(SPAN_SRC) --no-backup-if-mismatch < eco/span_rtl.patch
	touch $@

$(SPAN_SRC)/tb.ok: eco/span_tb.patch $(FIX_SRC)/tb.ok
	rm -rf $(SPAN_SRC)/tb $@
	mkdir -p $(SPAN_SRC)
	cp -r $(FIX_SRC)/tb $(SPAN_SRC)/tb
	patch -p1 -s -d $(SPAN_SRC) --no-backup-if-mismatch < eco/span_tb.patch
	touch $@

$(GRADE_FIX_SRC)/rtl.ok: eco/grade_fix_rtl.patch $(STATUS_SRC)/rtl.ok
	rm -rf $(GRADE_FIX_SRC)/rtl $@
	mkdir -p $(GRADE_FIX_SRC)
	cp -r $(STATUS_SRC)/rtl $(GRADE_FIX_SRC)/rtl
	patch -p1 -s -d $(GRADE_FIX_SRC) --no-backup-if-mismatch < eco/grade_fix_rtl.patch
	touch $@

$(GRADE_FIX_SRC)/tb.ok: eco/grade_tb.patch eco/grade_fix_tb.patch $(SPAN_SRC)/tb.ok
	rm -rf $(GRADE_FIX_SRC)/tb $@
	mkdir -p $(GRADE_FIX_SRC)
	cp -r $(SPAN_SRC)/tb $(GRADE_FIX_SRC)/tb
	patch -p1 -s -d $(GRADE_FIX_SRC) --no-backup-if-mismatch < eco/grade_tb.patch
	patch -p1 -s -d $(GRADE_FIX_SRC) --no-backup-if-mismatch < eco/grade_fix_tb.patch
	touch $@
