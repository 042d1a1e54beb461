# ----------------------------------------------------------------------
# backend_tools.mk
# Command lines of the picture and stream tools
# ----------------------------------------------------------------------

# ======================================================================
# Pictures
# ======================================================================

# OpenROAD draws the layout without a display
VIEWER           = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# ======================================================================
# Stream
# ======================================================================

# KLayout's Python module merges the DEF with the cell layouts
STREAM           = $(PYTHON) scripts/stream_gds.py
