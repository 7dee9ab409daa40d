# M8 and M9 carry no resistance in the platform, which stops the drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl

# the fakeram macros have no layout and stay black boxes in the GDS
export GDS_ALLOW_EMPTY = fakeram.*
