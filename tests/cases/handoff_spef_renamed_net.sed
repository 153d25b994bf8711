# Parasitics with one net renamed (the core clock's tap net), which names a
# net that the delivered netlist lacks and leaves the tap's driver bare
s/^\(\*[0-9]* \)clk_tap$/\1clk_tap_renamed/
