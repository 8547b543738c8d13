# LAYOUT TOOL
# Runs one flow/ script to its end on eight threads. Included ahead of flow/layout.mk.
LAYOUT := LAYOUT_OPTIONS=tools/layout_options.tcl laypnr -threads 8 -no_splash -exit
LAYOUT_TOOL_FILES := tools/layout_options.tcl
