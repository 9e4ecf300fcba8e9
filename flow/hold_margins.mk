# Hold margins of the repairs on the global routes, in ps

# The flow's global-route stage repairs func hold to its own margin (HOLD_SLACK_MARGIN, 10 ps); GRT_FUNC_HOLD_MARGIN
# is the base margin of the func class session that follows it, and GRT_SHIFT_HOLD_MARGIN that of the shift-mode
# session. A class listed with a margin is then repaired to that margin (flow/shift_hold.tcl, classes of
# flow/hold_classes.tcl).
#
# Set from the step between the global routes (read with pin access) and the extracted layout of the first build with
# scan chains in clock order (run record "Hold by endpoint class before detailed routing"): for each endpoint that
# the extracted layout put under 6 ps (func) or 5 ps (shift), the margin that would have kept it there. Paths
# launched by the ADC lane flops lost about 18 ps at FF (at most 23 ps), so they take 30 ps in func mode and 24 ps in
# shift mode; the shift-mode port paths (scan inputs and scan_en) lost up to 10.7 ps, so they take 16 ps. The
# other classes keep 10 ps: their worst steps came from single endpoints (one scan input lost 14.2 ps), and raising
# the scan class to 20 ps would have repaired 2,657 endpoints for one; the post-route ECO repairs such an endpoint.
GRT_FUNC_HOLD_MARGIN ?= 10
GRT_FUNC_CLASS_MARGINS ?= adc_lane 30
GRT_SHIFT_HOLD_MARGIN ?= 10
GRT_SHIFT_CLASS_MARGINS ?= port 16 adc_lane 24
