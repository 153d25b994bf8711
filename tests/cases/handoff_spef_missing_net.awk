# Parasitics without their first net's entry (*D_NET to *END), which reads
# without a message and leaves that net's driver bare
/^\*D_NET / && !done { skip = 1 }
skip { if ($0 == "*END") { skip = 0; done = 1 } next }
{ print }
