# Hold margins of the repairs on the global routes, in ps

# The flow's global-route stage repairs func hold to its own margin (HOLD_SLACK_MARGIN, 10 ps); GRT_FUNC_HOLD_MARGIN
# is the base margin of a func class session after it, which runs only where GRT_FUNC_CLASS_MARGINS names a class,
# and GRT_SHIFT_HOLD_MARGIN that of the shift-mode session. A class listed with a margin is then repaired to that
# margin (flow/shift_hold.tcl, classes of flow/hold_classes.tcl).
#
# Set from the step between the global routes (read with pin access) and the extracted layouts of the two builds with
# scan chains in clock order (run record "Hold by endpoint class before detailed routing"): for each class whose
# endpoints the extracted layout put under the post-route ECO's floors (func 6 ps, shift 4 ps), the margin that would
# have kept its worst step above them.
# - shift hclk_entry 48: on the second build, the inputs into the hclk registers (38 AHB inputs and u_ahb/u_sync_ready)
#   lost up to 38.5 ps at SS, since the mean scan_clk arrival that their budgets count from fell 31 ps more than the
#   hclk registers' clock; from 16 ps they came out at -16.6 ps.
# - shift port 16: the scan input of chain 12's first flop lost 10.7 ps on the first build.
# - func sram 17: SRAM inputs lost up to 10.4 ps at FF on the second build and came out at +1.7 ps from 10 ps.
# - func data 14: register inputs lost up to 13.6 ps at FF; from 10 ps the worst came out at +5.3 and +6.0 ps on the two
#   builds.
# Scan inputs in func mode stay at 10 ps: they lost up to 13.4 ps, but raising the margin would have lifted thousands
# of chain links for a few (worst extracted +4.8 and +7.2 ps); the post-route ECO chains such an endpoint when it falls
# under the shift floor (4 ps).
GRT_FUNC_HOLD_MARGIN ?= 10
GRT_FUNC_CLASS_MARGINS ?= sram 17 data 14
GRT_SHIFT_HOLD_MARGIN ?= 10
GRT_SHIFT_CLASS_MARGINS ?= port 16 hclk_entry 48
