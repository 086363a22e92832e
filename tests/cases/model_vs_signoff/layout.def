# stands for the layout file (README.rst beside it)
