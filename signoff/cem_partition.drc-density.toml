include = "signoff/cem_partition.toml"

[decks]
density = true
