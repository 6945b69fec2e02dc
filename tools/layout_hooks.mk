# ============================================================================
# layout_hooks.mk : viewer command for layout pictures
# ============================================================================

# OpenROAD draws the pictures from DEF, because it cannot read the router's
# databases. It needs no display with the offscreen platform.
VIEWER      := openroad
picture_run  = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit $(1) > $(2) 2>&1

# ImageMagick cuts the picture to 16 colours, which keeps it small enough
# to commit.
picture_shrink = convert $(1) -colors 16 $(1)

# Procedures that wrap the router's own commands for the layout scripts.
LAYOUT_HOOKS := tools/layout_hooks.tcl
