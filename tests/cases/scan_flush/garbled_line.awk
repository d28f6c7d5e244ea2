# expect: line not understood: cell 7 [01]$
# A cell line of the partition's chain 2 has lost its instance name.
$1 == "level" { level = $2 }
$1 == "chain" { chain = $2 }
level == "mfp_plane" && $1 == "cell" && chain == 2 && $2 == 7 { print $1, $2, $3; next }
{ print }
