ae6dbf818fea0187122bf9b90cdca5bad36cdfb932b13b20beb91a73967f9f7d  delaware_tsc.def
9560bafccf0410c10019f93e6d29a707513d6e1aea73afa8f7b7932b18a32b9a  delaware_tsc.v
