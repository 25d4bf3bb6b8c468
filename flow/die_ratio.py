import sys

import odb

# prints the picture size for a given height, in the die's proportions
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
die = database.getChip().getBlock().getDieArea()
height = int(sys.argv[2])
width = max(100, int(height * die.dx() / die.dy()))
print(f"-rd width={width} -rd height={height}")
