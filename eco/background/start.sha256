fa347ac3399b1e961c3470247dfc08eea21e26349078716703f88b431c896eb8  build/eco/compounder.def
