e0e34a9587e79ebc62b9897baa28fb44a157b313f32e7bb25f934c2ee56247c3  delaware_tsc.def
b873e4305eb4ce71060b7ab719db744a8373b2d2433064f8eebe1d1f0f92ebea  delaware_tsc.v
