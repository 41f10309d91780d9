# Written by make from design.json with the first extra bench table as its bench list.
design = "build/design_pulse.json"
