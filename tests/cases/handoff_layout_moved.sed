# The final DEF with its first placed instance flipped (N to FN): a layout
# that no sign-off run has seen, from which no parasitics may be taken
0,/ + PLACED ( .* ) N ;$/s/\( + PLACED ( .* )\) N ;$/\1 FN ;/
