# Supply pins of every cell, including those that repair has added
global_connect
