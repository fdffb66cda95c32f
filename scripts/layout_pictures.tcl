# DESIGN
foreach lef $::env(KIT_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)
set resolution 0.6

# LAYOUT
# Cells, macros and signal wires; the supply grid covers everything and is left out.
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $out/layout.png

# CONGESTION
# The global router runs again on the same layers and adjustments as the flow, and its usage
# is drawn as a heat map over the cells.
if {$::env(PICTURE_CONGESTION)} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -allow_congestion -verbose
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution $resolution -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $out/congestion.png
}
