# Layout picture

read_db $::env(SOURCE)

# Hide the power-only mesh layers, which would cover the whole top
set options {}
foreach layer {M8 V8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
puts "layout image: wrote $::env(IMAGE) from $::env(SOURCE)"
