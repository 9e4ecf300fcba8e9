# Malatya-BIST sign-off

# The feed points for the IR analysis are generated from the floorplan by flow/power_sources.tcl. The modes, macros,
# scan, crossings and other settings that follow the design are in signoff/malatya_bist.common.toml, which the
# metal-only ECO trial's configuration includes too.
include = ["signoff/malatya_bist.limits.toml", "signoff/malatya_bist.sources.toml", "signoff/malatya_bist.common.toml"]
design = "design.json"

# The layout of the flow variant named here: eco, the ECO stage's result and the final layout, or base (-D variant=base)
[vars]
variant = "eco"

[files]
synth = "build/flow/results/asap7/malatya_bist/base/1_2_yosys.v"
odb = "build/flow/results/asap7/malatya_bist/$variant/6_final.odb"
gds = "build/flow/results/asap7/malatya_bist/$variant/6_final.gds"
