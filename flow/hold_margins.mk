# Hold margins of the repairs on the global routes, in ps

# The flow's global-route stage repairs func hold to its own margin (HOLD_SLACK_MARGIN, 10 ps); GRT_FUNC_HOLD_MARGIN
# is the base margin of the func class session that follows it, and GRT_SHIFT_HOLD_MARGIN that of the shift-mode
# session. A class listed with a margin ("scan 18 data 14") is then repaired to that margin (flow/shift_hold.tcl).
GRT_FUNC_HOLD_MARGIN ?= 10
GRT_FUNC_CLASS_MARGINS ?=
GRT_SHIFT_HOLD_MARGIN ?= 10
GRT_SHIFT_CLASS_MARGINS ?=
