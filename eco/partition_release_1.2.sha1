# Written by scripts/release_digest.py from the partition's hand-off set of release 1.2 (run 034)
e0eb940c3403d5f3979c3264827a7cc6ad764a7b  cem_partition.func.sdc
8730643f441598905d2151a8d4cccb5868b16a50  cem_partition.gds
52927a22141c9d7de04f25a801647cdabcf5eaea  cem_partition.lef
a24fef8571ed49dd7ee25f68e2ce36e47d6d6b1b  cem_partition.shift.sdc
2990adc5436297a86a756c0407c261163c1fabf1  cem_partition.v
9a871bf3db824244995a13e20e44e346210de96c  cem_partition_fast.lib
f829983fc95a651643ab61b6c9788ba815af693a  cem_partition_fast.spef
349b3759ea79fc942c2cf2ed1abe8ea108d393a1  cem_partition_slow.lib
9925fde8a95b07cf08cf0eefd9251450564e54cf  cem_partition_slow.spef
5e63a9bc4bb732bdeb6899d0b26ee359709ddca7  cem_partition_typ.lib
e382cf391db39b7d6e177a806866e62aa086f772  cem_partition_typ.spef
