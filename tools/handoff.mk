# Hand-off views: the router writes the timing models and the abstract, and times the models
HANDOFF_RUN = laypnr -no_init -threads $(THREADS) -exit
