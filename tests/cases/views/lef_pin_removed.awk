# file: mfp_plane.lef
# level: mfp_plane
# expect: FAIL lef mfp_plane: all [0-9]+ database pins present: 1 pins in the database but not in the LEF: bc_cfg
# The partition's abstract has lost the pin of bc_cfg.
$0 == "  PIN bc_cfg" { skip = 1 }
skip && $0 == "  END bc_cfg" { skip = 0; next }
!skip { print }
