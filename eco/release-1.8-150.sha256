f1607268c56c255c0dc40f4190a219537d57565c0cddbe68727542cd78d581c1  delaware_tsc.def
c8c240abf1624cabdedbba3a2cc9609e262dc48f86f50f761d02e01b2c0a2ecb  delaware_tsc.v
