# Layout picture

read_db $::env(SOURCE)
save_image -width $::env(WIDTH) $::env(IMAGE)
puts "layout image: wrote $::env(IMAGE) from $::env(SOURCE)"
