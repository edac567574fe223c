# Add 20 ps to the setup arc of the tile's op_valid input, in a copy of a Liberty view
/^ *pin\("op_valid"\)/ { pin = 1 }
pin && /^ *pin\(/ && !/"op_valid"/ { pin = 0 }
pin && /timing_type : setup_rising;/ { arc = 1 }
pin && arc && /values\(/ { table = 1 }
table {
  line = $0
  out = ""
  while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
    out = out substr(line, 1, RSTART - 1) sprintf("%g", substr(line, RSTART, RLENGTH) + 20)
    line = substr(line, RSTART + RLENGTH)
  }
  $0 = out line
  if (/\);/ && !/\\$/) { table = 0 }
}
pin && arc && /^ *}$/ && !table { braces++ }
arc && braces == 2 { arc = 0; braces = 0 }
{ print }
