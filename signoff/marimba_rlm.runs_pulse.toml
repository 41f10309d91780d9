# Written by make from design.json with the pulse runs as its bench list.
design = "build/design_pulse.json"
