215f2726e2be0ba8adc45e3f419d412ef29cadeff81af6191b18c8faba94e076  delaware_tsc.def
52e1e84fa54a56e638e71b9d8fb85af4c2797b8c2aa15c4c5f6f18b4e947b9e7  delaware_tsc.v
