fc44afba6a8cad22b9f8aed5c21393453f433caceb958fd355799235c3323619  delaware_tsc.def
88469c69d50eccd1f7bb43e34683742300dce4bb7ce9b70c3be344b6db56a61f  delaware_tsc.v
