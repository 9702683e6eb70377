# Layout picture

# Usage: openroad -exit scripts/layout_image.tcl with DEF and IMAGE set
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach lef [glob $platform/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} { read_lef $platform/$macro.lef }
read_def $::env(DEF)
save_image -resolution 0.25 $::env(IMAGE)
puts "image: wrote $::env(IMAGE)"
