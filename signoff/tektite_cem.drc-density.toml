include = "signoff/tektite_cem_eco.toml"

[decks]
density = true
