include = "signoff/tektite_cem.toml"

[decks]
density = true
