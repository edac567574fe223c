# Move the tile's op_valid pin 20 nm north, off its track, in a copy of the abstract
$1 == "PIN" && $2 == "op_valid" { inside = 1 }
inside && $1 == "RECT" {
  $3 = sprintf("%.3f", $3 + 0.020)
  $5 = sprintf("%.3f", $5 + 0.020)
  $0 = "        " $0
}
$1 == "END" && $2 == "op_valid" { inside = 0 }
{ print }
