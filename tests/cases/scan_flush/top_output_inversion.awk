# level: mfp_top
# expect: mismatch: scan_out\[4\] shift
# The top's chain 4 is said to end with the other output polarity.
$1 == "level" { level = $2 }
level == "mfp_top" && $1 == "chain" && $2 == 4 { $7 = 1 - $7 }
{ print }
