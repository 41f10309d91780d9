# Written by make from design.json with the third extra bench table as its bench list.
design = "build/design_pairs.json"
