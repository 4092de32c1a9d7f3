# Picture of the placed design
source flow/settings.tcl
set out $::env(FLOW_DIR)
read_db $out/detail/$design.odb

# Draw the cells and SRAMs under the TopMetal1 straps, without the Metal1 rails
save_image -width 720 -display_option {Layers/Metal1 false} $out/detail/placed.png
puts "image: wrote $out/detail/placed.png"

# Estimated routing congestion of the placed cells
save_image -width 720 -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $out/detail/rudy.png
puts "image: wrote $out/detail/rudy.png"
