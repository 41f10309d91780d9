# Written by make from design.json with the second extra bench table as its bench list.
design = "build/design_aborts.json"
