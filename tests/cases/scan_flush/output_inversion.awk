# expect: mismatch: scan_out\[7\] shift
# The partition's chain 7 is said to end with the other output polarity.
$1 == "level" { level = $2 }
level == "mfp_plane" && $1 == "chain" && $2 == 7 { $7 = 1 - $7 }
{ print }
