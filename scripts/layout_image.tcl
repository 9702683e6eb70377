# Layout picture

# Read the views
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} { read_lef $platform/$macro.lef }
read_def $::env(DEF)

# Draw the cells and macros without wires, at RESOLUTION um a pixel
# The grid covers the whole core on M5 to M9, and the signal wires cover the
# cells, so both would hide the placement.
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Reset false} \
    -display_option {{Nets/Tie off} false} \
    $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
