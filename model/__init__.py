# Jarrah-FDE reference model
