{
  "layers": {
    "Metal1": {
      "layer": 8,
      "datatype": 0,
      "name": "Metal1",
      "space_to_outline": 0,
      "non-opc": {
        "datatype": 22,
        "width": [2.0],
        "height": [5.0],
        "space_to_fill": 1.2,
        "space_to_non_fill": 1.0
      }
    },
    "Metal2": {
      "layer": 10,
      "datatype": 0,
      "name": "Metal2",
      "space_to_outline": 0,
      "non-opc": {
        "datatype": 22,
        "width": [5.0, 4.5, 5.0, 4.5, 5.0, 4.0, 4.0, 4.5, 5.0, 3.5, 4.0, 3.5, 4.5, 5.0, 3.0, 3.5, 4.0, 5.0, 2.75, 4.5, 3.0, 2.5, 5.0, 4.5, 2.75, 3.5, 3.0, 4.0, 4.5, 2.5, 2.25, 5.0, 4.0, 2.75, 3.0, 3.5, 2.25, 4.5, 4.0, 2.5, 5.0, 2.0, 3.5, 2.75, 3.0, 4.0, 2.25, 2.0, 4.5, 5.0, 1.8, 3.5, 2.5, 2.75, 3.0, 4.5, 1.8, 4.0, 2.0, 1.6, 5.0, 2.25, 3.5, 2.75, 2.5, 3.0, 4.0, 1.8, 1.6, 4.5, 3.5, 2.0, 1.4, 5.0, 2.5, 2.75, 2.25, 3.0, 1.6, 4.0, 3.5, 1.8, 1.4, 4.5, 2.5, 2.25, 2.75, 3.0, 2.0, 1.2, 5.0, 2.25, 2.5, 1.6, 3.5, 4.0, 1.4, 2.0, 2.75, 1.8, 3.0, 4.5, 1.2, 2.25, 2.0, 2.5, 5.0, 1.0, 2.75, 1.8, 3.5, 1.4, 3.0, 1.6, 4.0, 1.2, 2.0, 2.25, 2.5, 1.8, 4.5, 1.0, 1.6, 2.75, 3.5, 1.2, 3.0, 1.4, 2.25, 1.8, 2.0, 1.6, 2.5, 4.0, 1.0, 2.75, 1.4, 2.0, 1.8, 1.6, 2.25, 1.2, 3.0, 1.4, 2.5, 1.0, 3.5, 1.2, 2.75, 1.8, 1.6, 2.0, 1.4, 2.25, 2.5, 1.2, 3.0, 1.0, 1.6, 1.8, 1.4, 2.0, 2.75, 1.0, 2.25, 1.2, 1.6, 1.4, 1.8, 2.5, 1.0, 2.0, 1.2, 1.0, 2.25, 1.6, 1.4, 1.8, 1.2, 2.0, 1.0, 1.4, 1.2, 1.6, 1.8, 1.0, 1.4, 1.2, 1.0, 1.6, 1.2, 1.0, 1.4, 1.2, 1.0, 1.0],
        "height": [5.0, 5.0, 4.5, 4.5, 4.0, 5.0, 4.5, 4.0, 3.5, 5.0, 4.0, 4.5, 3.5, 3.0, 5.0, 4.0, 3.5, 2.75, 5.0, 3.0, 4.5, 5.0, 2.5, 2.75, 4.5, 3.5, 4.0, 3.0, 2.5, 4.5, 5.0, 2.25, 2.75, 4.0, 3.5, 3.0, 4.5, 2.25, 2.5, 4.0, 2.0, 5.0, 2.75, 3.5, 3.0, 2.25, 4.0, 4.5, 2.0, 1.8, 5.0, 2.5, 3.5, 3.0, 2.75, 1.8, 4.5, 2.0, 4.0, 5.0, 1.6, 3.5, 2.25, 2.75, 3.0, 2.5, 1.8, 4.0, 4.5, 1.6, 2.0, 3.5, 5.0, 1.4, 2.75, 2.5, 3.0, 2.25, 4.0, 1.6, 1.8, 3.5, 4.5, 1.4, 2.5, 2.75, 2.25, 2.0, 3.0, 5.0, 1.2, 2.5, 2.25, 3.5, 1.6, 1.4, 4.0, 2.75, 2.0, 3.0, 1.8, 1.2, 4.5, 2.25, 2.5, 2.0, 1.0, 5.0, 1.8, 2.75, 1.4, 3.5, 1.6, 3.0, 1.2, 4.0, 2.25, 2.0, 1.8, 2.5, 1.0, 4.5, 2.75, 1.6, 1.2, 3.5, 1.4, 3.0, 1.8, 2.25, 2.0, 2.5, 1.6, 1.0, 4.0, 1.4, 2.75, 1.8, 2.0, 2.25, 1.6, 3.0, 1.2, 2.5, 1.4, 3.5, 1.0, 2.75, 1.2, 1.8, 2.0, 1.6, 2.25, 1.4, 1.2, 2.5, 1.0, 3.0, 1.8, 1.6, 2.0, 1.4, 1.0, 2.75, 1.2, 2.25, 1.6, 1.8, 1.4, 1.0, 2.5, 1.2, 2.0, 2.25, 1.0, 1.4, 1.6, 1.2, 1.8, 1.0, 2.0, 1.4, 1.6, 1.2, 1.0, 1.8, 1.2, 1.4, 1.6, 1.0, 1.2, 1.4, 1.0, 1.0, 1.2, 1.0],
        "space_to_fill": 0.6,
        "space_to_non_fill": 0.42
      }
    },
    "Metal3": {
      "layer": 30,
      "datatype": 0,
      "name": "Metal3",
      "space_to_outline": 0,
      "non-opc": {
        "datatype": 22,
        "width": [5.0, 4.5, 5.0, 4.5, 5.0, 4.0, 4.0, 4.5, 5.0, 3.5, 4.0, 3.5, 4.5, 5.0, 3.0, 3.5, 4.0, 5.0, 2.75, 4.5, 3.0, 2.5, 5.0, 4.5, 2.75, 3.5, 3.0, 4.0, 4.5, 2.5, 2.25, 5.0, 4.0, 2.75, 3.0, 3.5, 2.25, 4.5, 4.0, 2.5, 5.0, 2.0, 3.5, 2.75, 3.0, 4.0, 2.25, 2.0, 4.5, 5.0, 1.8, 3.5, 2.5, 2.75, 3.0, 4.5, 1.8, 4.0, 2.0, 1.6, 5.0, 2.25, 3.5, 2.75, 2.5, 3.0, 4.0, 1.8, 1.6, 4.5, 3.5, 2.0, 1.4, 5.0, 2.5, 2.75, 2.25, 3.0, 1.6, 4.0, 3.5, 1.8, 1.4, 4.5, 2.5, 2.25, 2.75, 3.0, 2.0, 1.2, 5.0, 2.25, 2.5, 1.6, 3.5, 4.0, 1.4, 2.0, 2.75, 1.8, 3.0, 4.5, 1.2, 2.25, 2.0, 2.5, 5.0, 1.0, 2.75, 1.8, 3.5, 1.4, 3.0, 1.6, 4.0, 1.2, 2.0, 2.25, 2.5, 1.8, 4.5, 1.0, 1.6, 2.75, 3.5, 1.2, 3.0, 1.4, 2.25, 1.8, 2.0, 1.6, 2.5, 4.0, 1.0, 2.75, 1.4, 2.0, 1.8, 1.6, 2.25, 1.2, 3.0, 1.4, 2.5, 1.0, 3.5, 1.2, 2.75, 1.8, 1.6, 2.0, 1.4, 2.25, 2.5, 1.2, 3.0, 1.0, 1.6, 1.8, 1.4, 2.0, 2.75, 1.0, 2.25, 1.2, 1.6, 1.4, 1.8, 2.5, 1.0, 2.0, 1.2, 1.0, 2.25, 1.6, 1.4, 1.8, 1.2, 2.0, 1.0, 1.4, 1.2, 1.6, 1.8, 1.0, 1.4, 1.2, 1.0, 1.6, 1.2, 1.0, 1.4, 1.2, 1.0, 1.0],
        "height": [5.0, 5.0, 4.5, 4.5, 4.0, 5.0, 4.5, 4.0, 3.5, 5.0, 4.0, 4.5, 3.5, 3.0, 5.0, 4.0, 3.5, 2.75, 5.0, 3.0, 4.5, 5.0, 2.5, 2.75, 4.5, 3.5, 4.0, 3.0, 2.5, 4.5, 5.0, 2.25, 2.75, 4.0, 3.5, 3.0, 4.5, 2.25, 2.5, 4.0, 2.0, 5.0, 2.75, 3.5, 3.0, 2.25, 4.0, 4.5, 2.0, 1.8, 5.0, 2.5, 3.5, 3.0, 2.75, 1.8, 4.5, 2.0, 4.0, 5.0, 1.6, 3.5, 2.25, 2.75, 3.0, 2.5, 1.8, 4.0, 4.5, 1.6, 2.0, 3.5, 5.0, 1.4, 2.75, 2.5, 3.0, 2.25, 4.0, 1.6, 1.8, 3.5, 4.5, 1.4, 2.5, 2.75, 2.25, 2.0, 3.0, 5.0, 1.2, 2.5, 2.25, 3.5, 1.6, 1.4, 4.0, 2.75, 2.0, 3.0, 1.8, 1.2, 4.5, 2.25, 2.5, 2.0, 1.0, 5.0, 1.8, 2.75, 1.4, 3.5, 1.6, 3.0, 1.2, 4.0, 2.25, 2.0, 1.8, 2.5, 1.0, 4.5, 2.75, 1.6, 1.2, 3.5, 1.4, 3.0, 1.8, 2.25, 2.0, 2.5, 1.6, 1.0, 4.0, 1.4, 2.75, 1.8, 2.0, 2.25, 1.6, 3.0, 1.2, 2.5, 1.4, 3.5, 1.0, 2.75, 1.2, 1.8, 2.0, 1.6, 2.25, 1.4, 1.2, 2.5, 1.0, 3.0, 1.8, 1.6, 2.0, 1.4, 1.0, 2.75, 1.2, 2.25, 1.6, 1.8, 1.4, 1.0, 2.5, 1.2, 2.0, 2.25, 1.0, 1.4, 1.6, 1.2, 1.8, 1.0, 2.0, 1.4, 1.6, 1.2, 1.0, 1.8, 1.2, 1.4, 1.6, 1.0, 1.2, 1.4, 1.0, 1.0, 1.2, 1.0],
        "space_to_fill": 0.6,
        "space_to_non_fill": 0.42
      }
    },
    "Metal4": {
      "layer": 50,
      "datatype": 0,
      "name": "Metal4",
      "space_to_outline": 0,
      "non-opc": {
        "datatype": 22,
        "width": [5.0, 4.5, 5.0, 4.5, 5.0, 4.0, 4.0, 4.5, 5.0, 3.5, 4.0, 3.5, 4.5, 5.0, 3.0, 3.5, 4.0, 5.0, 2.75, 4.5, 3.0, 2.5, 5.0, 4.5, 2.75, 3.5, 3.0, 4.0, 4.5, 2.5, 2.25, 5.0, 4.0, 2.75, 3.0, 3.5, 2.25, 4.5, 4.0, 2.5, 5.0, 2.0, 3.5, 2.75, 3.0, 4.0, 2.25, 2.0, 4.5, 5.0, 1.8, 3.5, 2.5, 2.75, 3.0, 4.5, 1.8, 4.0, 2.0, 1.6, 5.0, 2.25, 3.5, 2.75, 2.5, 3.0, 4.0, 1.8, 1.6, 4.5, 3.5, 2.0, 1.4, 5.0, 2.5, 2.75, 2.25, 3.0, 1.6, 4.0, 3.5, 1.8, 1.4, 4.5, 2.5, 2.25, 2.75, 3.0, 2.0, 1.2, 5.0, 2.25, 2.5, 1.6, 3.5, 4.0, 1.4, 2.0, 2.75, 1.8, 3.0, 4.5, 1.2, 2.25, 2.0, 2.5, 5.0, 1.0, 2.75, 1.8, 3.5, 1.4, 3.0, 1.6, 4.0, 1.2, 2.0, 2.25, 2.5, 1.8, 4.5, 1.0, 1.6, 2.75, 3.5, 1.2, 3.0, 1.4, 2.25, 1.8, 2.0, 1.6, 2.5, 4.0, 1.0, 2.75, 1.4, 2.0, 1.8, 1.6, 2.25, 1.2, 3.0, 1.4, 2.5, 1.0, 3.5, 1.2, 2.75, 1.8, 1.6, 2.0, 1.4, 2.25, 2.5, 1.2, 3.0, 1.0, 1.6, 1.8, 1.4, 2.0, 2.75, 1.0, 2.25, 1.2, 1.6, 1.4, 1.8, 2.5, 1.0, 2.0, 1.2, 1.0, 2.25, 1.6, 1.4, 1.8, 1.2, 2.0, 1.0, 1.4, 1.2, 1.6, 1.8, 1.0, 1.4, 1.2, 1.0, 1.6, 1.2, 1.0, 1.4, 1.2, 1.0, 1.0],
        "height": [5.0, 5.0, 4.5, 4.5, 4.0, 5.0, 4.5, 4.0, 3.5, 5.0, 4.0, 4.5, 3.5, 3.0, 5.0, 4.0, 3.5, 2.75, 5.0, 3.0, 4.5, 5.0, 2.5, 2.75, 4.5, 3.5, 4.0, 3.0, 2.5, 4.5, 5.0, 2.25, 2.75, 4.0, 3.5, 3.0, 4.5, 2.25, 2.5, 4.0, 2.0, 5.0, 2.75, 3.5, 3.0, 2.25, 4.0, 4.5, 2.0, 1.8, 5.0, 2.5, 3.5, 3.0, 2.75, 1.8, 4.5, 2.0, 4.0, 5.0, 1.6, 3.5, 2.25, 2.75, 3.0, 2.5, 1.8, 4.0, 4.5, 1.6, 2.0, 3.5, 5.0, 1.4, 2.75, 2.5, 3.0, 2.25, 4.0, 1.6, 1.8, 3.5, 4.5, 1.4, 2.5, 2.75, 2.25, 2.0, 3.0, 5.0, 1.2, 2.5, 2.25, 3.5, 1.6, 1.4, 4.0, 2.75, 2.0, 3.0, 1.8, 1.2, 4.5, 2.25, 2.5, 2.0, 1.0, 5.0, 1.8, 2.75, 1.4, 3.5, 1.6, 3.0, 1.2, 4.0, 2.25, 2.0, 1.8, 2.5, 1.0, 4.5, 2.75, 1.6, 1.2, 3.5, 1.4, 3.0, 1.8, 2.25, 2.0, 2.5, 1.6, 1.0, 4.0, 1.4, 2.75, 1.8, 2.0, 2.25, 1.6, 3.0, 1.2, 2.5, 1.4, 3.5, 1.0, 2.75, 1.2, 1.8, 2.0, 1.6, 2.25, 1.4, 1.2, 2.5, 1.0, 3.0, 1.8, 1.6, 2.0, 1.4, 1.0, 2.75, 1.2, 2.25, 1.6, 1.8, 1.4, 1.0, 2.5, 1.2, 2.0, 2.25, 1.0, 1.4, 1.6, 1.2, 1.8, 1.0, 2.0, 1.4, 1.6, 1.2, 1.0, 1.8, 1.2, 1.4, 1.6, 1.0, 1.2, 1.4, 1.0, 1.0, 1.2, 1.0],
        "space_to_fill": 0.6,
        "space_to_non_fill": 0.42
      }
    },
    "Metal5": {
      "layer": 67,
      "datatype": 0,
      "name": "Metal5",
      "space_to_outline": 0,
      "non-opc": {
        "datatype": 22,
        "width": [5.0, 3.0, 2.0],
        "height": [5.0, 3.0, 2.0],
        "space_to_fill": 0.6,
        "space_to_non_fill": 0.45
      }
    },
    "TopMetal1": {
      "layer": 126,
      "datatype": 0,
      "name": "TopMetal1",
      "space_to_outline": 0,
      "non-opc": {
        "datatype": 22,
        "width": [10.0],
        "height": [5.0],
        "space_to_fill": 3.0,
        "space_to_non_fill": 4.9
      }
    }
  },
  "outline": {
    "layer": 39,
    "datatype": 4
  }
}
