# Hold margins of the repairs on the global routes, in ps

# The flow's global-route stage repairs func hold to its own margin (HOLD_SLACK_MARGIN, 10 ps); GRT_FUNC_HOLD_MARGIN
# is the base margin of a func class session after it, which runs only where GRT_FUNC_CLASS_MARGINS names a class,
# and GRT_SHIFT_HOLD_MARGIN that of the shift-mode session. A class listed with a margin is then repaired to that
# margin (flow/shift_hold.tcl, classes of flow/hold_classes.tcl).
#
# Set from the step between the global routes (read with pin access) and the extracted layout of the first build
# with scan chains in clock order, with the nets renamed apart from their instances (run record "Hold by endpoint
# class before detailed routing"): for each endpoint that the extracted layout put under 6 ps (func) or 5 ps
# (shift), the margin that would have kept it there. Only the shift-mode port paths needed more than 10 ps: the scan
# input of chain 12's first flop lost 10.7 ps, so ports take 16 ps in shift mode. In func mode every class came out
# at 6.0 ps or more from 10 ps, and the worst single steps (12.9 ps on a FIFO storage flop input, 9.9 ps on a scan
# input) would have raised thousands of endpoints for a few; the post-route ECO repairs such an endpoint.
GRT_FUNC_HOLD_MARGIN ?= 10
GRT_FUNC_CLASS_MARGINS ?=
GRT_SHIFT_HOLD_MARGIN ?= 10
GRT_SHIFT_CLASS_MARGINS ?= port 16
