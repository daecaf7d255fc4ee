# Release 1.3 settings for OpenROAD-flow-scripts: the 1.0 settings, and by stage what differs

include $(PROJECT_DIR)/flow/config.mk

LOW_POWER_SCRIPTS = $(PROJECT_DIR)/eco/low_power

# Placement
# The chip takes this block in place of 1.2, so every pin keeps its released
# place. The 1.0 pin script still sets the regions and places core_clk, and
# the pin list that the io placer wrote in the 1.0 run (RELEASED_PIN_PLACEMENT,
# given by eco/low_power/pnr.mk) places the rest.
export PRE_IO_PLACEMENT_TCL = $(LOW_POWER_SCRIPTS)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(LOW_POWER_SCRIPTS)/pin_status.tcl

# Port buffers by the port isolation rule of 1.1 (eco/eco.mk), ahead of
# design repair and legalisation, and once more on the legal placement
export PRE_RESIZE_TCL = $(LOW_POWER_SCRIPTS)/port_buffers.tcl

# Repair
export POST_DETAIL_PLACE_TCL = $(LOW_POWER_SCRIPTS)/place_repair.tcl

# Reports
# The layout check also wants every SRAM clock pin on a gate of its own
export CHECK_MACRO_CLOCK_DRIVERS = 1

# Clock tree
# The macro clock gates take the place of the 1.0 SRAM leaf buffers
export PRE_CTS_TCL  = $(LOW_POWER_SCRIPTS)/clock_setup.tcl
export POST_CTS_TCL = $(LOW_POWER_SCRIPTS)/clock_repair.tcl
# The repair after the tree stops at its margin, and legalisation then takes
# a little back. With the port buffers fixed in place, the host_rsp_valid
# enable of a fill-buffer clock gate, which is clocked 230 ps before the
# registers, ended 0.7 ps short of the 50 ps checkpoint, so repair aims 5 ps
# further.
export CTS_SETUP_MARGIN = 55
