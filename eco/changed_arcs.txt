# Arcs of the hand-off timing models that the metal-only ECO moves, against
# the base's views (make eco_handoff_compare). Every other arc stays within
# 5 ps.
m_tok_valid clk rising_edge* m_tok_valid's register also drives the spare inverter that carries it to STATUS[1], so its clock to output is up to 25.3 ps later at slow and 12.5 ps at fast
