aa1993c3e85b88b8cf374a93cccfec1e006c613f74b1d63d5210cb29654f0319  delaware_tsc.def
333715cdf019c23ce404863dd3be84467c580e225417d0bb7f332c4bd48d9d80  delaware_tsc.v
