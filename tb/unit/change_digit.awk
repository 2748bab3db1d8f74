# Changes the last hex digit of one field on the first line, past the first
# thousand cycles, whose column kind is 1 (an update or a drain) and whose
# value holds no infinity or NaN
/^#/ { print; next }
!done && $1 >= 1000 && $kind == 1 && $field !~ /(7f|ff)[89a-f]/ {
  digit = substr($field, length($field), 1)
  $field = substr($field, 1, length($field) - 1) (digit == "0" ? "1" : "0")
  done = 1
}
{ print }
