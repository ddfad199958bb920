# Scan shift and capture simulation of the final netlist
