# expect: mismatch: chain at scan_in\[8\] cell 10[01] shift
# Cells 100 and 101 of the partition's chain 8 are listed in each other's
# place.
$1 == "level" { level = $2 }
$1 == "chain" { chain = $2 }
level == "mfp_plane" && $1 == "cell" && chain == 8 && $2 == 100 { held = $3; name = $4; next }
level == "mfp_plane" && $1 == "cell" && chain == 8 && $2 == 101 {
  print "cell 100", held, $4
  print "cell 101", $3, name
  next
}
{ print }
