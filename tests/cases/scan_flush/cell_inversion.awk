# expect: mismatch: chain at scan_in\[5\] cell 200 shift
# Cell 200 of the partition's chain 5 is said to hold its bit the other way.
$1 == "level" { level = $2 }
$1 == "chain" { chain = $2 }
level == "mfp_plane" && $1 == "cell" && chain == 5 && $2 == 200 { $3 = 1 - $3 }
{ print }
