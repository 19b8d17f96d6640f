# Pipeline model without the fill input register in the walk snapshot
s/SNAPSHOT_INPUT: true;/SNAPSHOT_INPUT: false;/
