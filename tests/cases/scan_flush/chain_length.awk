# expect: mismatch: scan_out\[3\] shift
# Chain 3 of the partition is given one cell more than it has, with the
# output inversion that such a chain would have.
$1 == "level" { level = $2 }
level == "mfp_plane" && $1 == "chain" && $2 == 3 { $6 = $6 + 1; $7 = $6 % 2 }
{ print }
