# Tool commands
