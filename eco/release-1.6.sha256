63d055b84e68a6a1d9f5a29ef537204c3afd63192d1336656910272378a938aa  delaware_tsc.def
bed3740de4f107cd0968821a1ad9ac5ab09bf0bb01345a6eb5b70f40a2d8b34b  delaware_tsc.v
