# The search output's row as a session with no setup path to it prints it
s/^\(search output so_\* *\)[-0-9.][-0-9.]* /\1- /
