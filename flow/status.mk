# ============================================================================
# status.mk : release 1.1, the STATUS register change by ECO
# ============================================================================

# The tree's RTL and bench stay release 1.0's. Release 1.1 applies its
# patches to copies under $(STATUS_SRC), and every step of the release reads
# those copies. STATUS_SRC and STATUS_DIR are set in the Makefile, ahead of
# the tools include.
STATUS_DESIGN := designs/ars_top-status.json

ars_top_status_RTL = $(patsubst rtl/%,$(STATUS_SRC)/rtl/%,$(ars_top_RTL))

.PHONY: status-src

status-src: $(STATUS_SRC)/rtl.ok $(STATUS_SRC)/tb.ok

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

$(STATUS_SRC)/rtl.ok: eco/status_rtl.patch $(ars_top_RTL)
	rm -rf $(STATUS_SRC)/rtl $@
	mkdir -p $(STATUS_SRC)
	cp -r rtl $(STATUS_SRC)/rtl
	patch -p1 -s -d $(STATUS_SRC) --no-backup-if-mismatch < eco/status_rtl.patch
	touch $@

$(STATUS_SRC)/tb.ok: eco/status_tb.patch $(filter-out tb/bench.f,$(wildcard tb/*.* tb/models/*.sv)) $(BENCH_VECTORS)
	rm -rf $(STATUS_SRC)/tb $@
	mkdir -p $(STATUS_SRC)
	cp -r tb $(STATUS_SRC)/tb
	patch -p1 -s -d $(STATUS_SRC) --no-backup-if-mismatch < eco/status_tb.patch
	touch $@
