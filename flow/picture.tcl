# ----------------------------------------------------------------------
# picture.tcl
# Small picture of the final layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] backend_config.tcl]

read_lef $tech_lef
foreach lef [cell_views lef] {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/final.def

# The supply grid would cover everything else at this scale
save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $build_dir/layout.png
