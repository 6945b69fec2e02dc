# ============================================================================
# spare_src.mk : release 1.3, patched sources and ID logic patch
# ============================================================================

# Release 1.3 patches release 1.1's patched copies once more, so that ID
# bits 7:0 come from tie cells. SPARE_SRC and SPARE_TOP_DIR are set in the
# Makefile.

# The revision wrapper exists only in the patched copy, so it is added to
# the file list by name.
ars_top_spare_RTL = $(patsubst rtl/%,$(SPARE_SRC)/rtl/%,$(ars_top_RTL)) $(SPARE_SRC)/rtl/top/ars_revision.sv

.PHONY: spare-src

spare-src: $(SPARE_SRC)/rtl.ok $(SPARE_SRC)/tb.ok

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

$(SPARE_SRC)/rtl.ok: eco/spare_rtl.patch $(STATUS_SRC)/rtl.ok
	rm -rf $(SPARE_SRC)/rtl $@
	mkdir -p $(SPARE_SRC)
	cp -r $(STATUS_SRC)/rtl $(SPARE_SRC)/rtl
	patch -p1 -s -d $(SPARE_SRC) --no-backup-if-mismatch < eco/spare_rtl.patch
	touch $@

$(SPARE_SRC)/tb.ok: eco/spare_tb.patch $(STATUS_SRC)/tb.ok
	rm -rf $(SPARE_SRC)/tb $@
	mkdir -p $(SPARE_SRC)
	cp -r $(STATUS_SRC)/tb $(SPARE_SRC)/tb
	patch -p1 -s -d $(SPARE_SRC) --no-backup-if-mismatch < eco/spare_tb.patch
	touch $@

# ----------------------------------------------------------------------------
# Logic patch
# ----------------------------------------------------------------------------

# The patch is derived from the reference netlist and release 1.1's routed
# top. The revision cells are free inputs of its comparison, never
# constants, so that the read logic of all eight bits is rebuilt and both
# cells of every pair are added, the unread one included. New cells and
# nets are named revision_*, apart from release 1.1's status_* ones.
SPARE_TOP_BASE ?= $(STATUS_DIR)/final.def
SPARE_REVISION := 'u_regs.u_revision.*'

$(SPARE_TOP_DIR)/patch.txt: $(SPARE_REF_DIR)/synth.v $(SPARE_TOP_BASE) flow/eco/logic_patch.py $(SPARE_LIBS)
	mkdir -p $(SPARE_TOP_DIR)/reports
	python3 flow/eco/logic_patch.py --reference $< --def $(SPARE_TOP_BASE) \
	  --lib $(call corner_libs,SS) $(SPARE_LIBS) --clock clk --clock hclk --skip-port 'scan_out*' \
	  --free-cell $(SPARE_REVISION) --prefix revision_ \
	  --out $@.tmp --except-out $(SPARE_TOP_DIR)/except.txt > $(SPARE_TOP_DIR)/reports/patch.log \
	  || { tail -20 $(SPARE_TOP_DIR)/reports/patch.log; exit 1; }
	mv $@.tmp $@
	grep -E '^logic patch:' $(SPARE_TOP_DIR)/reports/patch.log

$(SPARE_TOP_DIR)/except.txt: $(SPARE_TOP_DIR)/patch.txt ;
