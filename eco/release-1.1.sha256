793fd0009aed6efb89e9d3bfded7cf2bedd34467879c5ae8cc0155defb318a1e  delaware_tsc.def
d37994a68eb9cce42dc210f5973ca9ef56cf63e614a23b1be5ce5da4aa3e0c63  delaware_tsc.v
