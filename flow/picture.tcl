source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] kit.tcl]

set def [env_value DEF]
set image [env_value IMAGE]

read_kit_lef
read_def $def

# The supply straps are left out, since they would hide the cells.
file delete -force $image
save_image -resolution $picture_resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $image
if {![file exists $image] || [file size $image] == 0} {
  error "no picture written to $image"
}
puts "PICTURE [file normalize $image]"
